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

These notes describe release 1.0 (commit 97828cd), whose lane and top are
both signed off. The lane is the seventh pass's clean-clone build and the
top the eighth pass's, and the ninth pass rebuilt both byte for byte with
``make signoff THREADS=14`` from a clean clone of commit 6057764
(runs/history.rst). Each figure names the committed record it comes from.
Where no committed record of the released layouts gives a figure, the text
says so. The sections on the views describe the view writer as it stands
for release 1.1, which no hand-off has used yet.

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

The outline is set in the top's flow configuration (flow/re_top/config.mk).
The lane and macro positions come from the macro placement script
(flow/scripts/macro_place_top.tcl) and were read from the first pass's
placed database (flow of commit a37faaa). The script has not moved them
since, and the final-layout check on the released top measures the channels
and the sensor column that follow from them
(runs/own_checks_ninth_pass.txt).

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
centres as the pin script (flow/scripts/pins_top.tcl) computes them. The
script has not changed since commit b1091c5, so the released top carries
these positions, but no committed record reads them back from the released
layout. Sign-off's LVS check on the released top finds each of its 573 ports
labelled on its pin (runs/signoff_re_top_ninth_pass.txt).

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
specification's, and constraints/re_top_ports.tcl applies them. With
1,111 ps of period the block keeps 686 ps for the candidates, 576 ps for the
decisions and 521 ps for the final decisions. The search and the mode
decision must therefore sit next to the notch and the south edge.

The released top meets every budget in both modes at SS, TT and FF.
Sign-off's slack check passes on the top's whole run and release run
(runs/signoff_re_top_eighth_pass.txt,
runs/signoff_re_top_release_eighth_pass.txt). The worst output path there
has 49.5 ps of setup slack at SS (u_lane2/scan_out[2] to scan_out[10]) and
44.2 ps of hold slack at FF (to scan_out[18]).

``rst_n`` and ``sens_rst_n`` may assert at any time. Each enters a two-flop
synchroniser on its own clock, bounded to one period of that clock, with no
hold relation. ``temp_alarm`` has no clock. The path from the sensor's alarm
pin to the port is bounded to one ``hclk`` period (3,333 ps), and the chip
must synchronise the alarm where it uses it. ``scan_en`` is not timed in
either mode, so the tester must let it settle before the first clock edge
after it changes. In the functional mode the paths from ``scan_in`` have no
setup check (the SDC's ``set_false_path -setup -from scan_in``): ``scan_en``
is held at 0 there, and every path from a scan input ends at a scan flop's
SI, which its scan mux then leaves unselected. The kit's scan flop Liberty
also checks SI without a condition on SE, so a timer that does not honour
the exception holds the route from ``scan_in[8]`` to u_lane2's first flop to
the functional period. On the fifth pass's top that route was about 80 ps
short at SS (runs/flat_timing_fifth_pass.txt). The released layouts have not
been timed without the exception. ``make flat-timing`` proves both halves of
the exception on the released netlists: every one of the 39,515 SE pins is
at 0 in the functional mode, and each of the 20 endpoints of a path from a
scan input is an SI or a scan output in the shift mode
(runs/flat_timing_ninth_pass.txt). The hold check on those paths stays, and
the shift mode times them at its own period.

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

The interface budgets are measured against the mean clock arrival at the
block's port registers, so the chip must clock the search's and the mode
decision's flops on these interfaces in step with it. Sign-off's clocks
check reports that mean and the port register farthest from it, with
extracted parasitics and propagated clocks. The figures below are from the
top's whole run (runs/signoff_re_top_eighth_pass.txt), and the ninth pass's
rebuild reads the same (runs/signoff_re_top_ninth_pass.txt). The limit is 5%
of the period in the functional mode and 500 ps in the shift mode, where
every clock passes as well.

.. list-table:: Port registers, functional mode
   :header-rows: 1

   * - Clock
     - Port registers
     - Mean arrival SS, TT, FF (ps)
     - Farthest from the mean SS, TT, FF (ps)
     - Limit (ps)
   * - ``clk``
     - 415
     - 545.5, 417.7, 343.8
     - 33.4, 24.3, 20.2
     - 55.6
   * - ``hclk``
     - 1,038
     - 277.1, 203.3, 164.7
     - 26.4, 19.5, 15.0
     - 166.7
   * - ``sens_clk``
     - 1
     - 305.7, 232.2, 191.8
     - 7.6, 9.1, 9.7
     - 2,000

The worst transition at a register's clock pin is 46.0 ps at TT
(u_sens_rst_sync.u_sync.meta), and none of the 7,713 clock pins exceeds the
60 ps limit (same records).

No committed record gives the insertion delay from each clock port to every
sink, minimum to maximum by sink group, on the released top. ``make
clock-report`` ran in the ninth pass's own checks, but the record keeps only
its end lines (runs/own_checks_ninth_pass.txt). The last committed tables of
it are of the fifth pass's routed top (runs/own_checks_fifth_pass.txt), a
different layout, and are not repeated here.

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
     - 1,979, 1,962, 1,982 and 1,970 in every lane
   * - 16, 17
     - scan_in and scan_out [16], [17]
     - clk
     - 3,283 and 3,284
   * - 18
     - scan_in and scan_out [18]
     - hclk
     - 1,057
   * - 19
     - scan_in and scan_out [19]
     - sens_clk
     - 33

Chains 16 to 19 are stitched in the top's flow. The lengths are those that
``make scan-shift`` traced and shifted a pattern through on the released
netlists, through the lock-up latches (runs/own_checks_ninth_pass.txt).

Power
-----

The block has one supply pair, VDD and VSS. Its supply pins are its M9
straps, 2 um wide with a VDD and a VSS strap in every 7.2 um, over the whole
core of the L. Below them the grid runs as follows
(flow/scripts/pdn_top.tcl).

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
     - 0.37% (VDD, 2.62 mV) and 0.37% (VSS, 2.57 mV) at a line SRAM, pass
     - the lane's whole run (runs/signoff_re_lane_seventh_pass.txt) and
       the ninth pass's (runs/signoff_re_lane_ninth_pass.txt)
   * - re_top
     - 2%
     - 1.58% (VDD, 11.0 mV) and 1.66% (VSS, 11.6 mV) at u_lane2, pass
     - the top's whole run (runs/signoff_re_top_eighth_pass.txt) and the
       ninth pass's (runs/signoff_re_top_ninth_pass.txt)
   * - subsystem
     - 3%
     - at most 1.66% + 0.37% = 2.03% at a lane's cells, pass
     - the runs above
   * - sensor supply pins
     - 1%
     - 0.038% (VDD) and 0.052% (VSS)
     - ``make sensor-ir`` on the top's ninth-pass run
       (runs/own_checks_ninth_pass.txt)

The analysis counts each lane at its own sign-off run's workload power
(30.77 mW), and the macros at the specification's analysis figures: 1.1 mW
per 256x64 SRAM, 0.7 mW per 128x64 SRAM and 0.2 mW for the sensor. Both
release runs pass the IR check as well
(runs/signoff_re_lane_release_seventh_pass.txt,
runs/signoff_re_top_release_eighth_pass.txt).

The block draws 165.9 mW on the sign-off workload at TT, the four lanes at
30.77 mW each included, and 6.0 mW of it is in the top's clock network
(runs/signoff_re_top_eighth_pass.txt, its figures line). No committed record
of the released top splits the rest between the macros and the top's own
cells. On the fifth pass's routed top the split was 152.8 mW in the macros
and 13.1 mW in the top's own cells (runs/signoff_re_top_fifth_pass.txt).

Routing layers
--------------

The lanes own M1 to M6 over their area. A lane routes its signals on M2 to
M6, and its abstract obstructs M1 to M6 except narrow margins at its west,
east and north edges, where the routed lane has no shape. The top routes
signals on M2 to M7 and crosses a lane on M7 only, and sign-off finds no net
above M7 on the released top (runs/signoff_re_top_ninth_pass.txt). M7 also
carries the top's straps that feed the lanes, and M8 and M9 carry supply
straps and nothing else. Every lane pin is on M5 on the lane's south edge,
so the top reaches the pins from the south strip and from the channels.

Sensor
------

The sensor ``u_tsens`` (24 x 18 um, R0) stands at (338.544, 79.92) in the
middle of the sensor column. Its keep-out is the 4 um ring around it, from
(334.544, 75.92) to (366.544, 101.92). Inside it the rows are cut, a
placement blockage keeps every cell out, and routing obstructions on M1 to
M4 keep every signal at M5 or above. The rest of the column and the rows
under the notch have no cells at all. The sensor's signal pins are on M5:
``ref_clk`` and ``alarm`` on its west edge, ``enable``, ``code_valid`` and
``code`` on its south edge. Its supply pins are two M6 bars per rail, and
the halo keeps the top's M5 and M6 straps away from them, so that the sensor
is fed only by its own M7 straps from the feed point above it.
``temp_alarm`` runs from the sensor's alarm pin to the west edge with no
logic. ``make check-final`` holds the final top to the keep-out, and on the
released top it finds no instance within 4 um of the sensor and no signal
wire below M5 over the sensor or its halo (runs/own_checks_ninth_pass.txt).

Views
-----

``make handoff`` writes the views of both levels and the sensor into
build/handoff, with MANIFEST.csv giving each file's size, checksum, commit,
tree state, database, stage log, other inputs and writer. For release 1.0 it
wrote 33 files from the released layouts
(runs/handoff_manifest_eighth_pass.txt), at commit 1a93043 with
runs/signoff.csv changed, so every row says ``dirty``. ``make release`` now
runs the sign-off build with a recording run and a release run of each
level, then ``make handoff`` and ``make view-budget``, from a clean tree,
and the manifest says ``clean`` only when nothing but runs/signoff.csv,
which the recording runs write, has changed since the command started. No
hand-off of release 1.1 has been written yet.

.. list-table:: Files of each level (re_lane, re_top)
   :header-rows: 1

   * - File
     - Content
   * - ``NAME.gds``
     - the final layout, the flow's merged GDS
   * - ``NAME.v``
     - the final netlist (in re_top the lanes are instances of re_lane)
   * - ``NAME.spef``
     - the flow's extraction, which serves SS, TT and FF alike because the
       kit has one set of extraction rules
   * - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - timing views, written by write_timing_model with the derates folded
       in (flow/scripts/write_views.tcl, see below)
   * - ``NAME.lef``
     - the abstract (re_top's as given under Outline)
   * - ``NAME_func.sdc``, ``NAME_shift.sdc`` and ``constraints/``
     - the committed mode constraints with the files they source
   * - ``NAME_func_resolved.sdc``, ``NAME_shift_resolved.sdc``
     - self-contained mode constraints for a receiver without the sign-off
       command, whose SDC procedures the committed files source, written by
       write_sdc at the slow corner with every port budget's reference pin
       by name, and read back by sta on the handed-off netlist

The sensor's LEF, its three Liberty views and its behavioural model come
with their note (doc/sensor_views.rst).

Each timing view is written by a tool run of its own corner, with only that
corner's Liberty loaded, from the final database and its extraction. Clocks
are propagated with a source latency of 0, so the arcs contain the block's
own clock insertion, and the chip's latency to the block's clock pin adds to
it. The views are written without the ports' driving cell (for re_top, from
a copy of its functional SDC without the set_driving_cell line), because
write_timing_model would add its delay to every arc. Two edges are set in
its place (flow/scripts/write_views.tcl):

- The clock port gets the edge that the specification's port driver,
  BUFx2_ASAP7_75t_R, gives at the port's own load, which a probe session
  measures on the final database. At an ideal edge the block's first clock
  buffer would be faster than in any parent: a BUFx24 at SS takes 25.0 ps
  at an ideal edge and 31.9 ps at 18 ps (runs/view_edge_eleventh_pass.txt).
  A chip that delivers a much faster or slower clock edge moves every arc
  by the first buffer's change. The lane's views for the top's own build
  take the edge of the top's tree at the lane pins instead (18.5 and 12.5 ps
  at SS and FF, measured on the fifth pass's top,
  runs/lane_pin_clock_fifth_pass.txt; 15.5 ps at TT, between them and not
  measured).
- Every check arc at a data input is a table over the input's transition
  (template view_input_edge, 5 to 640 ps), each point timed with the
  derates at that edge, where write_timing_model gives one value at an
  ideal edge. A slow edge slows the block's first cell and moves its
  flops' setup and hold: a lane input that the top drives at 245 ps took
  85 ps more setup at SS than the single value said
  (runs/boundary_eleventh_pass.txt).

``scan_en`` is left free, so the views keep the scan arcs for the shift
mode. Paths through the SRAMs and the sensor are estimates (see Estimates).

On-chip variation in the timing views
-------------------------------------

The constraints derate cells and wires by 5% early and late, and the SRAMs
and the sensor by 10% (constraints/re_derate.tcl). write_timing_model sets
these derates aside, so the model it writes is that of underated paths. The
view writer therefore times every arc of the model again in the same
session, once with the derates and once without, and moves the arc by the
difference (flow/scripts/view_derates.tcl and
flow/scripts/fold_view_derates.py). Each view says so in a comment after its
library line.

.. list-table:: What a view's arcs carry
   :header-rows: 1

   * - Arc
     - Content
   * - setup (every corner)
     - late data path and early clock path inside the block, as a table over
       the data input's transition
   * - hold (every corner)
     - early data path and late clock path inside the block, as a table over
       the data input's transition
   * - clock to output, slow and typical views
     - the block's late arrival divided by 1.05
   * - clock to output, fast view
     - the block's early arrival divided by 0.95
   * - clock tree path (insertion for the parent's tree builder)
     - underated, as written by write_timing_model

A clock-to-output arc is a cell delay, which the parent derates like any
other, so the instance must get the same uniform derate as every cell
(``set_timing_derate -cell_delay -early 0.95 -late 1.05``, which
constraints/re_derate.tcl applies to every instance). The arc then equals
the block's own derated arrival, with the SRAMs' and the sensor's 10% inside
it. A check arc is not touched by a cell-delay derate, so it carries the whole
difference. Only one delay table can stand between a clock and an output, so
the slow view is exact for setup and the fast view for hold. Hold read from
the slow view and setup read from the fast one differ from the block's own
timing by the spread between its longest and shortest path to the output,
which is close to zero because every output is registered. The fold stops
the view writer when an arc has no row, a row no arc, a check would be
loosened, or a clock-to-output arc would move against its corner
(scripts/fold_view_selftest.sh on tests/cases/view_fold).

Release 1.0's views carried no derate. There the derates took 10.4 to
13.2 ps of hold at FF and 18.0 to 24.3 ps of setup at SS at the lane's 87
timed inputs (runs/diagnostics_ninth_pass.txt, section 1), and the top kept
a 15 ps hold margin at every lane input (ECO step lanehold; 10 flops swapped
on the released top, runs/eco_top_eighth_pass.txt). The rebuilt top drops
that step. ``make boundary-timing`` sets the top's own timing at every lane
pin against flat timing, setup at SS and hold at FF in both modes, and fails
above 2 ps. A path between a lane pin and a top port has its budget from
the register nearest the clock's mean arrival, which the flat and the view
session pick apart (23.3 ps at SS on the eleventh pass's top), so the
comparison takes that reference out. On the eleventh pass's routed top
before its ECO stage, with the views as they are now, every lane input
agrees within 2 ps, while a few heavily loaded lane outputs differ by up to
9.2 ps of setup at SS and 14.2 ps of hold at FF
(runs/boundary_eleventh_pass.txt). Whether re_top's inputs need a hold
margin of their own is therefore not settled: the hand-off views' check of
re_top under the port budgets (``make view-budget``) has not run on a
layout of release 1.1.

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
