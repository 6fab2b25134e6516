Partition budgets
=================

re_lane is hardened once and placed four times in re_top. Every signal that
crosses the lane's boundary is registered on both sides, so each boundary path
runs from a flop on one side to a flop on the other within one clk cycle, and
the budget only has to split that cycle between the two levels.

Boundary paths
--------------

A cycle is 1,111 ps, of which 35 ps of setup uncertainty leaves 1,076 ps. The
lane's side of a boundary path is short: an input pin, the port buffer and
the wire to the input flop, or the output flop, its port buffer and the wire
to the pin. All lane pins are on the south edge, and the placer keeps the
port flops next to them. The top's side is long: its own flop in the hub or
the south strip, and a repeated wire to the lane's pin that may run over a
lane on M7 or around the sensor column.

.. list-table:: Split of one cycle
   :header-rows: 1

   * - Segment
     - Budget
     - Content
   * - top
     - 700 ps
     - clock-to-output or setup of the top's flop, up to about 300 um of
       wire with repeaters (hub to u_lane2's staging pins, south strip to
       u_lane3's pins), and the spread between the top's clock arrival and
       the lane's mean arrival
   * - lane
     - 376 ps
     - port buffer, wire to or from the port flop, and that flop's setup or
       clock-to-output, each at the slow corner with 5% derate

The lane's constraints therefore put 700 ps of external delay on every
boundary input and output (set_input_delay and set_output_delay -max 700)
against the mean clock arrival at its registers, and 0 ps for hold (-min 0),
so that hold is met inside the lane without help from the top.

.. list-table:: Lane boundary budgets
   :header-rows: 1

   * - Ports
     - Direction
     - Budget (max, min)
   * - rst_n, stg_valid, stg_rd_data, ldec_credit, lfin_valid, lfin_data
     - in
     - 700 ps, 0 ps
   * - stg_release, stg_rd_en, stg_rd_addr, ldec_valid, ldec_data,
       lfin_drop, lmb_done, lbusy
     - out
     - 700 ps, 0 ps
   * - scan_in, scan_out
     - in, out
     - 700 ps and 0 ps in the functional mode, as every other port; 4,000 ps
       and 0 ps in the shift mode
   * - clk
     - in
     - driving cell BUFx2_ASAP7_75t_R, as every input; 4 fF on every output

The rst_n pin is a synchronous input like the others: the top synchronises
rst_n and passes it through one more flop to the four lanes.

Transition at the lane pins. The lane was closed with a BUFx2 driving each
input, and its timing views are scalar arcs written at an ideal input
transition, so the top's hierarchical timing gives no account of a slow edge
at a lane pin and does not check its slew. On the fifth-pass top, 119 of the
364 lane inputs see more than 60 ps at SS: u_lane0's stg_rd_data up to
322 ps, u_lane2's scan_in up to 380 ps (the ECO stage's report on the
flow's extraction at SS, runs/eco_top_sixth_pass.txt). Flat timing still
meets every boundary path, since the lane's side has margin, but a slow edge
costs the lane's first cell: on u_lane2's scan_in the hold buffer took 158 ps
in flat timing against 99 ps at the view's ideal edge
(runs/diagnostics_sixth_pass.txt). The ECO stage gave
every lane input over 60 ps except scan_in a buffer of its own 2 um outside
the lane in its third round, and those buffers made the wires from their
drivers the worst slew pins of the routed top: u_lane1's stg_rd_data[0] read
117.7 ps at the lane pin before, and its buffer's input read 691.2 ps once
routed, over a route twice the pins' distance
(runs/eco_top_seventh_pass.txt). The ECO stage therefore places no lane-pin
buffers: a lane input's transition is held under the slew limit as any
other load's, by the repeater chains and repair_design, and the stage
reports the lane inputs' worst transition and how many read over 60 ps.
Flat timing, which times the lanes' cells at the transitions the top
delivers, met setup in both modes and the boundary hold without those
buffers (runs/flat_timing_sixth_pass_pre_eco.txt). On the clean-clone
top of the seventh pass the ECO stage reads the lane inputs' worst
transition at 384.9 ps before it and 278.4 ps after its last round, with
113 of them over 60 ps (runs/eco_top_clean_build.txt). A chip team that builds its own top should hold the
transition at each lane input to about 60 ps at SS.

Hold at the lane inputs. The hold budget of every lane input is 0 ps, and the
top meets it against the lane's fast view. Flat timing of the seventh pass's
layouts read the hold of u_lane2's and u_lane1's lfin_data 10.6 to 11.6 ps
worse than the top's own timing did: +8.87 ps against -2.38 ps at u_lane2's
lfin_data[7], with a hold requirement of 115.37 ps after the lane's clock pin
in the view and the capture flop 175.4 ps after that pin in flat timing
(runs/flat_timing_seventh_pass.txt, runs/diagnostics_eighth_pass.txt). The
view left out the on-chip-variation derates, which flat timing puts on the
lane's own clock and data paths. Timed with and without them on the routed
lane, they take 11.05 ps of hold at lfin_data[7], against the measured gap
of 11.25 ps, 10.4 to 13.2 ps at the lane's inputs at FF, and 18.0 to
24.3 ps of setup at SS (runs/diagnostics_ninth_pass.txt). Release 1.0's top
therefore kept 15 ps of hold at every lane input by its own timing (ECO step
lanehold; on the eighth pass's top, 10 flops of u_fin for u_lane2's
lfin_data, each from L to R; runs/eco_top_eighth_pass.txt).

The views now carry the derates (doc/integration.rst, On-chip variation in
the timing views), so the top's own timing at a lane pin follows flat
timing's and the top keeps no margin of its own there. ``make
boundary-timing`` checks that the two agree within 2 ps at every lane pin.

Check against the placed top
----------------------------

In the placed top (lane views from the placed lane, estimated wires, ideal
clocks) the longest functional top segment is the lane reset: one top flop
drives all four lanes, and its path to u_lane1 arrives after about 425 ps. The
staging read data reach u_lane2, the farthest lane from the hub, after about
200 ps. Every top-to-lane and lane-to-top path had at least 460 ps of slack,
so the 700 ps leave room for the clock tree, which is not built yet. The lane
uses about 40 ps of its 376 ps on its inputs.

At global routing of the top with M7 open over the lanes (trial re_top6
of the third pass, runs/boundary_segments_top_grt.txt), the top's share
of each boundary path, counted from the lane's mean register arrival (its
pin's clock plus the middle of its view's insertion), is at most 469 ps, on
lfin_drop from u_lane2 to the south strip. The staging read data now leave a
flop at the hub and reach u_lane0 after 279 ps, and the lane reset reaches
u_lane2, the farthest lane, after 403 ps. The lanes' own part of an output
path is 185 to 252 ps of their 376 ps. The 700 ps split therefore holds at
the real distances, with at least 231 ps to spare on the top's side.

On the routed top of the fifth pass, with extracted wires and the tree built
(runs/boundary_segments_fifth_pass.txt), the top's share of a boundary path
is at most 452 ps, on stg_rd_en from u_lane2 to the hub, and the lanes use
116 to 173 ps of their 376 ps on their outputs. Every boundary path has at
least 473 ps of slack at SS.

.. list-table:: Final use of each side, slow corner, routed top
   :header-rows: 1

   * - Lane
     - Worst input (top's share)
     - Worst output (top's share, lane's share)
   * - u_lane0
     - stg_rd_data, 320 ps
     - stg_rd_en, 291 ps and 173 ps
   * - u_lane1
     - rst_n, 371 ps
     - lmb_done, 272 ps and 116 ps
   * - u_lane2
     - rst_n, 410 ps
     - stg_rd_en, 453 ps and 150 ps
   * - u_lane3
     - ldec_credit, 338 ps
     - ldec_valid, 273 ps and 131 ps

Flat timing of the same layouts (runs/flat_timing_fifth_pass.txt) agrees on
the functional boundary. Its boundary hold is +21.4 ps at SS and +0.2 ps at
FF, against -37.1 and -27.9 ps when the top was built on the lane's
tree-stage views, and hold inside each lane copy reads as alone. It misses
setup at SS on 3 boundary endpoints, the worst by 80 ps from scan_in[8]
through u_lane2's scan_in and two of the lane's hold buffers to a scan
flop's SI. That path carries data only in shift mode, where it meets timing
by 4.6 ns. The top's own run, which times the lane through its views, does
not report it; the difference is not traced.

Clock
-----

The top's clk tree drives the four lane clock pins and is balanced to the
latency inside the lanes' timing views. The views are written one corner per
session from the lane database, without the ports' driving cell, and with
scan_en left free so that they keep the scan arcs for the top's shift mode.
Until the lane is routed they come from the placed lane, so every top figure
that uses them is an estimate.

On the routed top the lane pins see the clock as follows (make lane-pin-clock,
runs/lane_pin_clock_fifth_pass.txt). The arrival is at the tap buffer's
output, 3 um from the pin, and the transition at the pin itself. The middle
of the lane's own insertion in its slow view is 255.7 ps, so the lanes'
registers sit at about 570 to 615 ps at SS, with the top's own registers at
525 to 637 ps.

.. list-table:: Clock at the lane pins
   :header-rows: 1

   * - Lane
     - Arrival SS (ps)
     - Transition SS (ps)
     - Arrival FF (ps)
     - Transition FF (ps)
   * - u_lane0
     - 342.6
     - 18.5
     - 224.4
     - 12.5
   * - u_lane1
     - 359.1
     - 18.2
     - 230.7
     - 12.1
   * - u_lane2
     - 354.6
     - 18.7
     - 246.0
     - 12.8
   * - u_lane3
     - 311.7
     - 18.3
     - 204.9
     - 12.2

Power and IR
------------

Each lane draws 30.77 mW on the sign-off workload (its own whole run). The
top's run counts 165.8 mW in all, of which 152.8 mW are in its macros (the
four lanes, the eight staging SRAMs and the sensor, as that run counts them)
and 13.1 mW in its own cells, 5.9 mW of it in the clock network
(runs/signoff_re_top_fifth_pass.txt). Static drop is 0.37% inside the lane (of its 1%)
and 1.66% in the top's grid at u_lane2 (of its 2%), so a lane's cells see at
most 2.03% of the 3% allowed.
