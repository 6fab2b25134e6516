Integration notes
=================

``re_top`` is one Aktobe-RE subsystem as the chip places it, an L-shaped hard
block with four ``re_lane`` partitions, eight staging SRAMs and one of the
chip's thermal sensors inside. The motion search feeds it candidates through
the notch, the mode decision takes decisions from it and sends final
decisions back on the south edge, and the fabric reaches its registers on
the west edge. These notes give what the chip team needs to place, clock,
power and test it. The ports' behaviour is in the interface specification,
and the sizes are derived in the floorplan.

The lane is signed off. The top is not, and the figures below say which run
they come from. A figure that only a final routed top can give is left open
rather than taken from an earlier layout.

Outline
-------

The die is the L itself, a 2:1 bounding box with its north-east corner cut
away. The notch belongs to the chip, which puts the search's window memories
there. The subsystem has no cell, wire or supply strap in it. Coordinates are
in um from the south-west corner, with the block in R0.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - 530.28 x 265.14 um (140,598 um2)
   * - notch
     - 212.112 x 119.34 um, from (318.168, 145.8) to (530.28, 265.14), which
       is 40% of the width and 45% of the height
   * - die area of the L
     - 115,285 um2
   * - core
     - the L inset by 1.08 um
   * - lanes (158.76 x 110.16 um)
     - u_lane0 at (0, 33.75), u_lane1 at (170.736, 33.75), u_lane2 at
       (371.52, 33.75) mirrored (FN), u_lane3 at (0, 154.98)
   * - south strip
     - 33.75 um high, under the lane row
   * - sensor column
     - 42.024 um wide, between u_lane1 and u_lane2
   * - channels
     - 11.976 um between u_lane0 and u_lane1, 11.07 um between u_lane0 and
       u_lane3
   * - gap under the notch
     - 1.89 um between the lane row's top edge (143.91) and the notch

The lane and macro positions come from the macro placement script and were
read from the first pass's placed database (flow of commit a37faaa). The
script has not moved them since.

The abstract that the chip reads leaves the notch open. Its SIZE is the
530.28 x 265.14 um bounding box, since a LEF macro is a rectangle, but its
obstructions are clipped to the two rectangles of the L (0 0 530.28 145.8 and
0 145.8 318.168 265.14), and it carries no SYMMETRY. The view script finds the
L from the die polygon and fails when a pin reaches outside it. As with the
lane's abstract, each pin shape overlaps the obstruction of its own layer, as
``write_abstract_lef`` writes them.

Pins
----

Every signal pin is 0.024 x 0.192 um on the track grid. The ranges give pin
centres.

.. list-table::
   :header-rows: 1

   * - Ports, in order
     - Edge
     - Layer
     - Span
     - Pitch
   * - cand_valid, cand_ready, cand_data[0] to [255]
     - notch west edge (x = 318.168), pins facing east into the notch
     - M4
     - y = 147.804 to 258.828
     - 0.432
   * - fin_valid, fin_data[0] to [47]
     - south
     - M5
     - x = 242.316 to 260.748
     - 0.384
   * - clk, rst_n
     - south
     - M5
     - x = 264.636 and 265.644
     -
   * - dec_valid, dec_ready, dec_data[0] to [127]
     - south
     - M5
     - x = 269.148 to 318.684
     - 0.384
   * - hclk, ahb_hresetn, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
       ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp,
       ahb_hrdata
     - west
     - M4
     - y = 1.02 to 17.724
     - 0.192
   * - sens_clk, sens_rst_n, temp_alarm
     - west
     - M4
     - y = 18.108 to 18.492
     - 0.192
   * - scan_en, scan_in[0] to [19], scan_out[0] to [19]
     - west
     - M4
     - y = 18.876 to 26.556
     - 0.192

Buses run from bit 0 upwards in the direction of the span. No pin sits on the
notch's south edge, which lies over u_lane2.

Interfaces and budgets
----------------------

Each budget is the delay that the chip may use outside the block, measured
against the arrival of the port's clock at the block's register nearest that
clock's mean arrival. The rest of the period, less 35 ps of setup
uncertainty, belongs to the block. The hold budget is 0 ps on every port. The
block is timed with a BUFx2_ASAP7_75t_R driving each input and 4 fF on each
output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, in
     - Outside, out
     - Inside the block
   * - candidates
     - cand_valid, cand_data in, cand_ready out
     - clk
     - 390 ps
     - 390 ps
     - input flops in the hub, cand_ready straight from a flop
   * - decisions
     - dec_valid, dec_data out, dec_ready in
     - clk
     - 500 ps
     - 500 ps
     - merge output register in the south strip
   * - final decisions
     - fin_valid, fin_data in
     - clk
     - 555 ps
     -
     - south input flop
   * - AHB-Lite, ahb_hresetn included
     - ahb_*
     - hclk
     - 1,500 ps
     - 1,500 ps
     - AHB block at the strip's west end
   * - scan, functional mode
     - scan_in, scan_out
     - chain's clock
     - 370 ps
     - 370 ps
     - first and last flop of each chain
   * - scan, shift mode
     - scan_in, scan_out
     - chain's clock
     - 4,000 ps
     - 4,000 ps
     - as above

The candidate, decision, final-decision and AHB budgets are the
specification's. With 1,111 ps of period the block keeps 686 ps for the
candidates, 576 ps for the decisions and 521 ps for the final decisions. The
search and the mode decision must therefore sit next to the notch and the
south edge.

``rst_n`` and ``sens_rst_n`` may assert at any time. Each enters a two-flop
synchroniser on its own clock, bounded to one period of that clock, with no
hold relation. ``temp_alarm`` has no clock. The path from the sensor's alarm
pin to the port is bounded to one ``hclk`` period (3,333 ps), and the chip
must synchronise the alarm where it uses it. ``scan_en`` is not timed in
either mode, so the tester must let it settle before the first clock edge
after it changes. In the functional mode the paths from ``scan_in`` have no
setup check (the SDC's ``set_false_path -setup -from scan_in``): ``scan_en``
is held at 0 there, and every path from a scan input ends at a scan flop's SI,
which its scan mux then leaves unselected. The kit's scan flop Liberty also
checks SI without a condition on SE, so a timer that does not honour the
exception holds the route from ``scan_in[8]`` to u_lane2's first flop to the
functional period and finds it about 80 ps short at SS (flat timing of the
fifth pass). ``make flat-timing`` proves both halves of the exception on the
final netlists. The hold check on those paths stays, and the shift mode times
them at its own period.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Enters at
     - Serves
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - south edge, x = 264.636, M5
     - hub, south strip and the four lane clock pins
   * - ``hclk``
     - 3.333 ns (300 MHz)
     - 10 ns
     - west edge, y = 1.02, M4
     - AHB block and the crossing flops at the strip's west end
   * - ``sens_clk``
     - 40 ns (25 MHz)
     - 10 ns
     - west edge, y = 18.108, M4
     - the sensor interface at the strip's west end, and through a clock
       gate the sensor's ``ref_clk`` in the sensor column

The three clocks are asynchronous to each other in both modes. Every crossing
between them is a two-flop synchroniser, a four-phase handshake built from
them, or the λ table, which is written only while the intake is stopped.
``clk`` runs from its pin on a trunk of placed buffers, one branch north of
the lane row and one south of it, to a tap for each group of sinks (the
hub, the channel under u_lane3, three segments of the south strip, with the
clock gates on taps of their own) and to a buffer just outside each lane's
clock pin. The tree builder works only below the taps, and the groups are
balanced after it. A lane's pin is tapped where the clock arrives early by
the lane's own insertion delay. The sensor's clock gate is closed while
``scan_en`` is high, and it drives the sensor through a buffer of its own.

Clock latency is the insertion delay from the port to the sinks at the slow
(SS) and fast (FF) corners, with extracted parasitics, the late rising edge
and 5% derates, as ``make clock-report`` prints it (min to max, ps) on the
fifth pass's routed top (runs/own_checks_fifth_pass.txt). Because the
interface budgets are measured at the block's registers, the chip must clock
the search's and the mode decision's flops on these interfaces in step with
the block's ``clk`` latency.

.. list-table::
   :header-rows: 1

   * - Port
     - Sinks
     - SS
     - FF
     - Run
   * - re_top ``clk``
     - registers, staging SRAMs, lane clock pins
     - registers 525 to 637, SRAMs 578 to 593, lane pins 314 to 361
     - registers 328 to 400, SRAMs 364 to 376, lane pins 207 to 248
     - top whole run, fifth pass
   * - re_top ``hclk``
     - registers
     - 274 to 315
     - 165 to 188
     - top whole run, fifth pass
   * - re_top ``sens_clk``
     - registers, sensor
     - 297 to 361
     - 186 to 231
     - top whole run, fifth pass

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Pin
     - Style
   * - ``rst_n``
     - ``clk``
     - south edge, x = 265.644, M5
     - asynchronous assertion and release into a two-flop synchroniser, so
       the top's flops see it at the third ``clk`` edge and the lanes' at the
       fifth
   * - ``ahb_hresetn``
     - ``hclk``
     - west edge, y = 1.212, M4
     - synchronous to ``hclk``, asserted and released on an ``hclk`` edge as
       AHB-Lite requires, used directly
   * - ``sens_rst_n``
     - ``sens_clk``
     - west edge, y = 18.3, M4
     - asynchronous assertion and release into a two-flop synchroniser

Every flop has a synchronous reset or none, because the kit's scan flops have
no asynchronous clear. Each clock must therefore run while its reset is held,
and a reset must last at least four cycles of its own clock. Each reset acts
on its own domain alone, and the three may come in any order. What each one
does is given in the interface specification (Resets).

Scan
----

Every flop is a scan flop, and every clock gate but the sensor's takes
``scan_en`` as its test enable. In shift mode ``scan_en`` is 1 and every clock
runs at 100 MHz. Each chain holds the flops of one clock and is stitched by
location, and no chain ends on the first stage of a synchroniser. The sensor
macro is on no chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops
   * - 4k to 4k+3, k = 0..3
     - scan_in and scan_out [4k+3:4k], wired through the top to chains 0 to
       3 of u_lane k
     - clk
     - 1,972, 1,973, 1,973 and 1,973 in every lane (routed lane, ``make
       scan-shift``)
   * - 16, 17
     - scan_in and scan_out [16], [17]
     - clk
     - set by the final top
   * - 18
     - scan_in and scan_out [18]
     - hclk
     - set by the final top
   * - 19
     - scan_in and scan_out [19]
     - sens_clk
     - set by the final top

Chains 16 to 19 are stitched in the top's flow, so their lengths are known
only from a final top. ``make scan-shift`` shifts a pattern through every
chain of the final netlists.

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are its M9 straps,
2 um wide with a VDD and a VSS strap in every 10.8 um, over the whole core of
the L. Below them the grid runs as follows.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5, M6
     - straps every 5.4 um between the macros, and the lanes' own grid
   * - M7
     - straps 0.544 um wide every 10.8 um, over the lanes' M6 supply pins
   * - M8, M9
     - pairs of straps 2 um wide every 7.2 um, supply only
   * - sensor
     - straps of its own on M7 (0.544 um every 4.8 um) over its M6 supply
       pins, tied to M8 and M9 over the sensor column

The IR-drop analysis feeds the grid at assumed bumps on M9. They are generated
from the M9 straps by ``scripts/power_sources.tcl`` into
``signoff/re_top_power.toml``. The bumps stand in rows 40 um apart, centred
on the die's height (y = 12.57 + 40j), with VDD at x = 20 + 40i and VSS at
x = 40 + 40i along each row, each moved to the nearest strap of its rail,
which gives 76 bumps per rail over the L. One more bump per
rail stands over the sensor, at y = 88.92 on the VDD strap at x = 347.08 and
the VSS strap at x = 350.68. A bump is taken as a 16 um pad, so it feeds its
strap at five points 4 um apart, 385 feed points per rail. The chip's bumps
or upper grid must reach the straps at least at these points, or the drop
figures below do not hold.

Static IR drop is split between the levels because their drops add. The
lane holds 1% from its M6 supply pins to its cells, the top 2% from the bumps
to its cells and the lanes' pins, and the subsystem 3% in all. The sensor's
supply pins have a limit of their own, 1% from the bumps, which its feed
point and straps serve (about 0.8% for the mesh and 0.2% for the straps).

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - re_lane
     - 1%
     - 0.37% (2.62 mV), pass
     - ``signoff run signoff/re_lane.toml`` on the routed lane, flow of
       commit 85b22e6 (runs/signoff_re_lane_fifth_pass.txt)
   * - re_top
     - 2%
     - 1.58% (VDD) and 1.66% (VSS) at u_lane2, pass, with M8 and M9 straps
       of 2 um every 7.2 um (fourth pass: 3.04% with straps every 10.8 um
       and a pile of clock buffers at the hub's north edge)
     - ``signoff run signoff/re_top.toml`` on the fifth pass's routed top,
       flow of commit 5ecad1d (runs/signoff_re_top_fifth_pass.txt)
   * - subsystem
     - 3%
     - at most 1.66% + 0.37% = 2.03% at a lane's cells, pass
     - the two runs above
   * - sensor supply pins
     - 1%
     - 0.038% (VDD) and 0.052% (VSS)
     - ``make sensor-ir`` on the same top run (runs/own_checks_fifth_pass.txt)

The analysis counts each lane at its own sign-off run's workload power
(30.77 mW), and the macros at the specification's analysis figures: 1.1 mW
per 256x64 SRAM, 0.7 mW per 128x64 SRAM and 0.2 mW for the sensor.

Routing layers
--------------

The lanes own M1 to M6 over their area. A lane routes its signals on M2 to
M6, and its abstract obstructs M1 to M6 except margins of 1.08 um at its west
and east edges and about 1 um at its north edge, where the routed lane has no
shape. The top routes signals on M2 to M7 and crosses a lane on M7 only. M7
also carries the top's straps that feed the lanes, and M8 and M9 carry supply
straps and nothing else. Every lane pin is on M5 on the lane's south edge, so
the top reaches the pins from the south strip and from the channels.

Sensor
------

The sensor ``u_tsens`` (24 x 18 um, R0) stands at (338.544, 79.92) in the
middle of the sensor column. Its keep-out is the 4 um ring around it, from
(334.544, 75.92) to (366.544, 101.92). Inside it the rows are cut, a placement
blockage keeps every cell out, and routing obstructions on M1 to M4 keep every
signal at M5 or above. The rest of the column and the rows under the notch
have no cells at all. The sensor's signal pins are on M5: ``ref_clk`` and
``alarm`` on its west edge, ``enable``, ``code_valid`` and ``code`` on its
south edge. Its supply pins are two M6 bars per rail, and the halo keeps the
top's M5 and M6 straps away from them, so that the sensor is fed only by its
own M7 straps from the feed point above it. ``temp_alarm`` runs from the
sensor's alarm pin to the west edge with no logic. ``make check-final`` holds
the final top to the keep-out.

Estimates
---------

These figures rest on models that are not characterised, so they are
estimates:

- every timing path through a staging SRAM or a line SRAM, because the
  SRAMs' Liberty views are typical only (the constraints derate these cells
  by 10% early and late)
- every timing path to or from the sensor, because its LEF and its three
  Liberty views are written from the stated figures and carry the same timing
  at every corner (the constraints derate it by 10% as well)
- the power and IR-drop figures, which use the specification's analysis
  powers for the SRAMs and the sensor rather than models
- the drop at the sensor's supply pins, which rests on its abstract's supply
  bars and its stated 0.2 mW
