First full pass to GDS
======================

Both levels were taken from their placed databases (RTL of commit c74629b)
through the clock tree, routing and GDS with the committed flow, and the
sign-off command was run on each. The aim of the pass is to see every
remaining problem once, so the layouts are not clean. Unless a line says
otherwise, slack is at the slow corner with the flow's estimates.

Lane clock tree
---------------

The first lane tree (runs/lane_cts_trial.rst) put 8,962 hold buffers on the
lane at a 15 ps hold margin. The margin is now 6 ps, the 4 to 6 ps by which a
block's hold reads worse in flat timing, and the repair may use the kit's HB
delay cells, which the platform bars with the rest of the xp cells. The
repair then found 3,375 endpoints and inserted 3,532 buffers::

   [INFO RSZ-0046] Found 3375 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3532 hold buffers.

The -179 ps of the trial record came from the stage report, which times the
tree with the platform's clock resistance of 51 ohm/um. With the M5 figure
that the tree was built with, the same database had +22.6 ps of setup and
+14.5 ps of hold. The clock wires are now routed on M4 to M6 (M4 to M7 at the
top), so that the estimate holds after routing.

A wildcard in the hook that hangs the SRAMs back on the tree matched the leaf
buffers of gated clocks as well, and five of the six line SRAMs were clocked
behind the clock gate of u_nbr. The hook now matches tree buffers by their
root net exactly, and the lane was rebuilt from the clock tree.

Top clock tree
--------------

With the lanes on the tree builder's macro tree, the top's clock went through
17 delay buffers to meet the lanes' insertion delay, and the register tree
spread over 262 to 585 ps at SS. Hold repair stopped at its buffer limit::

   [INFO RSZ-0032] Inserted 6477 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

None of the tree builder's options moved that spread by more than 16 ps
(balance_levels, smaller clusters with a 50 um buffer distance, obstruction
awareness, no insertion delay, delay buffer derates of 0 and 0.5). The lanes
are now held back from the tree like the SRAMs and tap it where the clock
arrives early by their insertion delay, the middle of the slow view's clock
tree paths (270 ps), through a buffer of their own::

   [INFO FLW-0943] u_lane2 taps clkbuf_regs_0_clk: registers at 503 ps, lane insertion 270 ps, tap 1 ps off target.
   [INFO FLW-0943] u_lane3 taps delaybuf_11_clk: registers at 503 ps, lane insertion 270 ps, tap 17 ps off target.

The spread among the top's own registers stays: the gated branches arrive up
to 250 ps before the plain ones, and hold repair covers the difference with
6,380 buffers (the top may now use half its cell count in buffers). The top
was built with the lane's views from its clock-tree stage, not from the
routed lane.

Top global route
----------------

The global route has no overflow, but setup reads -725 ps (TNS -11.5 ns) and
398 hold endpoints fail. The worst paths show clock nets of the top that run
round the lanes::

   clknet_3_4_1_clk_regs -> clkbuf_leaf_65_clk_regs/A   slew 1500 ps, wire 498 ps

The lanes block M1 to M6 and M7 runs north and south only, so a top net that
joins points east and west of a lane must go round it through the south
strip or the channel under u_lane3. The tree builder estimated those nets as
straight lines. This is a floorplan problem: the next pass needs the tree's
branches laid along the channels, or a horizontal layer over the lanes.

Repair after global routing legalised and rerouted every few nets at the top
and had done 6,000 of 32,666 nets after half an hour, so the top now skips
it (SKIP_INCREMENTAL_REPAIR) and is repaired once, after the tree.

Detailed routing
----------------

Iteration 0 of the lane's detailed route took 65 minutes on four threads and
left 13,916 violations. To reach GDS in this pass, detailed routing stops
after two iterations in the lane (eight threads) and after one at the top
(seven threads). The violations left are counted by the sign-off runs below.

.. list-table:: Flow figures of the pass (slow corner; the final rows with extracted parasitics)
   :header-rows: 1

   * - Level
     - Stage
     - Worst slack (ps)
     - TNS (ps)
     - Hold
     - Router violations
     - Area (um2)
   * - re_lane
     - global route
     - -0.6
     - -0.6
     - 0 endpoints after 389 more buffers
     -
     - 10,624
   * - re_lane
     - final
     - +20
     - 0
     - 0 endpoints
     - 2,822 after iteration 1 (19,654 after iteration 0)
     - 10,624
   * - re_top
     - global route
     - -725
     - -11,502
     - 398 endpoints
     -
     -
   * - re_top
     - final
     - -634
     - -7,426
     - 225 endpoints
     - 11,267 after iteration 0
     - 81,504

The top's GDS merge stopped on the empty macros at first, because
GDS_ALLOW_EMPTY is one regular expression and the names were joined by a
space. The stock final report could not delete the L die's system
obstructions (ODB-1111); the top's report hook now skips them.

Clock trees
-----------

scripts/clock_report.tcl on the final databases with their extracted
parasitics (6_final.spef), one corner a session. Latency in ps at the clock
pins:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Sinks
     - SS min to max
     - FF min to max
   * - re_lane, clk, plain registers
     - 3,149
     - 335 to 370
     - 200 to 231
   * - re_lane, clk, gated registers
     - 4,742
     - 316 to 371
     - 182 to 228
   * - re_lane, clk, SRAMs
     - 6
     - 196 to 376
     - 122 to 234
   * - re_top, clk, plain registers
     - 1,268
     - 489 to 949
     - 344 to 748
   * - re_top, clk, gated registers
     - 5,019
     - 523 to 607
     - 353 to 438
   * - re_top, clk, staging SRAMs
     - 8
     - 418 to 607
     - 302 to 441
   * - re_top, clk, lane clock pins
     - 4
     - 304 to 641
     - 223 to 516
   * - re_top, hclk
     - 1,057
     - 252 to 286
     - 159 to 189
   * - re_top, sens_clk
     - 34
     - 280 to 323
     - 172 to 215

The lane's registers lie within 55 ps of each other at SS, but its SRAMs,
hung on the nearest ungated leaf, spread over 180 ps. At the top, the plain registers behind the detoured branches reach
949 ps at SS against 489 ps for the nearest, and the lanes' clock pins spread
over 337 ps, because the taps were chosen from estimated arrivals and the
routed branches came out longer.

Own checks
----------

Run on the final databases and netlists of this pass; the output is in
runs/own_checks_first_pass.txt.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, ``scripts/scan_shift.py --full`` on both 6_final.v
     - pass: 24 chains, every scan flop on a chain (lane chains of 1,972
       to 1,973 flops, top chains 16 to 19 of 3,143, 3,144, 1,057 and 33)
   * - lane utilisation, ``check_final.tcl``
     - miss: 59.7% (8,458 um2 of cells in 14,175 um2) against 54%; hold
       repair and the tree added 6 points
   * - SLVT share
     - pass: lane 17.7% of 64,499 cells, top 4.1% of 38,628
   * - channels between lanes
     - pass: 11.976 and 11.070 um
   * - sensor halo
     - pass: no instance within 4 um of u_tsens, no signal wire below M5
       over it or its halo
   * - four-state reset, ``make reset-x``
     - pass (RTL)
   * - commit latency, bench run ``commit``
     - pass on the RTL: 6 cycles at every lane, u_lane3 included
   * - flat timing, ``make flat-timing`` (func only)
     - fail: the top's worst paths equal the hierarchical ones (setup -634 ps
       at SS, hold -257 ps at FF), but hold inside the lanes reads down to
       -18 ps at SS and -24 ps at FF (u_lane1) where the lane alone has
       +0.5 ps, and 128 paths across the lane boundary miss hold at FF by up
       to 147 ps (runs/flat_timing_first_pass.txt)
   * - drop at the sensor's supply pins, ``make sensor-ir``
     - pass: 0.085% on VDD and 0.093% on VSS of 0.7 V, from the top's
       sign-off drop files

Sign-off runs
-------------

``signoff run signoff/re_lane.toml -j 6`` ran whole (32 minutes) and ends
SIGNOFF FAIL. Apart from the pending rows that it found nothing under, only
routing, drc, lvs and record fail, all from the routing that was stopped
early or from the first run being taken without --record. runs/signoff_re_lane.txt
has its output.

.. list-table:: re_lane, whole run
   :header-rows: 1

   * - Check
     - Result
   * - slack, func and shift at SS, TT and FF
     - pass: setup +20.2 ps at SS, hold +0.5 ps at FF
   * - clocks
     - pass: latency 319 ps at SS, skew 53 ps, port skew 17 ps, slew 51 ps
   * - power, ir
     - pass: 30.95 mW on the workload, 0.37% static drop
   * - equiv, rtl, gatesim, bench, coverage, mutants
     - pass: coverage 99.2% and 99.3%, mutants 27 of 30 and 18 of 20
   * - structure, crossings, electrical, corners, parasitics, macros, grid
     - pass
   * - routing
     - fail: 2,439 violations in the command's own check
   * - drc
     - fail: 29 markers (M4 bends and spacing, V4 spacing) in the 39
       windows read
   * - lvs
     - fail: 134 shorts
   * - record
     - fail: the run was taken without --record

``signoff run signoff/re_top.toml -j 8`` reads the routed lane's views. When
the pass was recorded it had run 57 minutes and was still in drc, with
faults, levels and record to follow; the checks that had ended are below,
and runs/signoff_re_top.txt has the output up to then.

.. list-table:: re_top, checks that had ended
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - fail: setup -634 ps at SS (u_stage2 read data), hold -257 ps at FF on
       scan paths
   * - electrical
     - fail: 242 pins over the slew limit, worst 2.58 ns, on the detoured nets
   * - clocks
     - fail: port registers up to 101 ps from the mean (limit 55.6 ps), 8
       clock pins over 60 ps of slew
   * - gatesim
     - fail: the lane's RTL assertions fire from a random power-up state
       before the reset reaches the lane
   * - macros
     - fail: the lane's abstract used for the layout (clock-tree stage)
       differs from the routed lane's on the implant layers
   * - routing, lvs
     - fail: router violations of the unfinished routing, 542 shorts
   * - ir
     - pass: 1.32% on VDD at the 64 bumps a rail
   * - mutants
     - pass: 26 of 30 and 18 of 20
   * - equiv, rtl, bench, coverage, power, structure, crossings, corners,
       parasitics, grid, placement, sdc, constrained, exceptions
     - pass

Next pass
---------

- Lay the top's clock branches along the channels, or give the top a
  horizontal layer over the lanes, then rebuild the top's tree and rerun
  repair after global routing on the shorter nets.
- Guard the lane's RTL assertions against a random power-up state.
- Run detailed routing to the end at both levels (eight or more threads).
- Shrink the hold repair of the lane, which took the lane from 53.7% to
  59.7% of its free core area, or resize the lane by the rule in
  doc/floorplan.rst.
- Run flat timing on the whole runs' parasitics, and the sign-off runs with
  --record.
