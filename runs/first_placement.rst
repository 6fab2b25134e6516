First placement of both levels
==============================

Both levels were run from the committed flow (make lane-place, make
lane-views, make top-place) through detailed placement, at full size. The
figures are from the slow corner with placement parasitics and ideal clocks.
The top reads the lane's timing views written from the placed lane, so its
figures are estimates until the lane is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilisation
     - SLVT
   * - lane, ABC speed script, LVT and RVT
     - detailed placement
     - -271
     - -114,241
     - 57,510
     - 51.4%
     - 0%
   * - lane, ABC area script, LVT, RVT and SLVT (same RTL)
     - detailed placement
     - -78
     - -13,153
     - 59,061
     - 51.1%
     - 9.2%
   * - lane, committed flow
     - detailed placement
     - +104 (worst slack)
     - 0
     - 59,179
     - 53.7%
     - 19.0%
   * - top, committed flow
     - detailed placement
     - +106 (worst slack)
     - 0
     - 30,803
     - 13.3%
     - 4.8%

The last two rows are the runs on the RTL of commit c74629b with the flow of
commit 5a58451. ``make check`` on them reported, among its other lines::

   ok   SLVT cells are 19.0% of 59179 cells
   ok   lane cell utilisation 53.7% of 14161 um2 of rows
   ok   every one of the 7891 scan flops is on a chain
   ok   L outline 530.28 x 265.14 um, notch 212.11 x 119.34 um
   ok   plain channels (um): u_lane0-u_lane1 11.98, u_lane0-u_lane3 11.07
   ok   no instance within 4 um of u_tsens
   ok   chain 19: 33 flops on sens_clk
   FLOORPLAN CHECK PASSED

Utilisation is cell area (taps included) over row area; the top's rows are the
hub, the south strip, the channels and the sensor column, which the outline
makes large.

Synthesis settings
------------------

With the stock speed script and LVT and RVT only, the lane missed the clock by
271 ps after placement, with 978 endpoints failing already at the floorplan::

   final |  0 | 1920 | 0 | 0 | 1039 | +0.3% | -102.625 | -3431.3 | -15111.3 | 495 | u_cost.a1_hi\[22\]$_DFF_P_/D

ABC's area script, which maps for delay, with SLVT open to the repair, took
the same RTL to -78 ps, with one path group left (u_ctx.init_slot to
u_ctx.committed, the slice-start initialisation). Both levels now use it.
Later RTL closed that path.

Sensor halo and the detailed placer
-----------------------------------

The first top run stopped in detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (97).
   [ERROR DPL-0033] detailed placement checks failed.

The 97 cells were the end caps of the rows that stop at the west side of the
sensor's halo. The rows had been cut at the halo's edge, and the detailed
placer rounds the halo's blockage out to whole sites. The rows now stop two
sites short of the halo.

Power grid at the lanes' edges
------------------------------

With the lanes inside the core, pdngen could not feed a sliver of core beside
them (PDN-0179, "Unable to repair all channels"). With the core equal to the
die, the rails on the die edge lost their vias (PDN-0195, 108 warnings) and the
bottom rail's vias clashed with the south pins. The core now sits 1.08 um
inside the die and the lanes are placed flush with the die edges directly on
the database, since place_macro keeps to the core.

Faults the checks found
-----------------------

scripts/check_floorplan.tcl found the sensor's routing blockages 18 nm west of
its halo::

   MISS no M1 routing blockage over the sensor and its halo

The blockages had been drawn from the requested position before place_macro
moved the sensor onto the tracks; they now follow the placed macro. On the
first sized lane it reported 46.5% utilisation against 54%, which set the
lane's size. On a copy of a placed lane with one SRAM turned and one pin moved
to the north edge it fails as it must::

   MISS port lbusy is on the north edge, the plan says south
   MISS SRAM u_nbr.gen_line\[0\].u_line.u_mem stands off both side edges
   MISS SRAM columns hold 2 and 3, the plan three and three
   FLOORPLAN CHECK FAILED: 3 misses

scripts/check_place.tcl (the CI gate) found 7,586 supply pins on no net, those
of every cell added after the grid; global_connect now runs after the scan
stitch and after detailed placement. It also found the first flop of each
chain unconstrained in the functional mode, where the scan ports were false
paths; the scan ports are now timed in that mode with no external delay.

CI
--

make lane-ci ran in 11 minutes on four threads: synthesis 3 minutes, the
floorplan without timing repair, global placement without timing or
routability drive (2 minutes), and the checks of both modes and of the
floorplan (1 minute).

Not checked yet
---------------

The clock tree, routing and sign-off were not run. A trial clock tree on the
lane ran the hooks: the six SRAM clock pins were held back and rejoined the
register tree, and after the port budgets were read again against the built
tree, 16 endpoints missed setup by up to 18 ps and were mended by Vt swaps.
Hold then showed 5,075 failing endpoints (worst -50 ps, at SRAM address pins
and scan inputs); that repair was stopped unfinished.
