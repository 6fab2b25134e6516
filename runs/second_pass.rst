Second pass
===========

The second pass routes the lane to the router's end and signs it off, takes
the top's first-pass layout through a complete whole sign-off run, and changes
the top's floorplan, grid and clock tree for the causes that run showed. The
changed top flow was taken to global routing, not to GDS.

Lane
----

Detailed routing now runs without an iteration cap (flow of commit a91ea8a)
from the lane's global route of the first pass. The router's violation count
after each iteration was 19,654, 2,822, 2,145, 59, 2, 2 and 0; the run took
2 h 57 min on eight threads beside the top's runs. The flow's final report
gives +16.8 ps of setup slack at SS.

``signoff run signoff/re_lane.toml -j 8 --record`` on that layout (RTL of
commit 85f19d3) says SIGNOFF PASS: 27 checks pass and none fails
(runs/signoff_re_lane.txt). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +16.8 ps
   * - hold slack
     - +0.8 ps
   * - clock skew, port skew, latency
     - 53.9 ps, 16.3 ps, 319 ps
   * - static IR drop
     - 0.37% (2.62 mV)
   * - routing, DRC, LVS
     - clean
   * - power, lane workload
     - 30.95 mW
   * - coverage, lines and branches
     - 99.24%, 99.29%
   * - mutants, all and control draws
     - 27 of 30, 18 of 20

The own checks on the routed lane are in runs/own_checks_lane_routed.txt:
every chain shifts, SLVT cells are 17.7% of cells, and the utilisation of
59.7% stays a miss against 54%. The clock report shows one line SRAM at
196.8 ps at SS, 138 ps before the earliest register; sign-off's setup and hold
pass with it, and it is left as it is. The abstract written from the routed
lane is the same file as before, so the top's floorplans of this pass hold.

Top, first-pass layout
----------------------

``signoff run signoff/re_top.toml -j 6 --record`` on the first pass's top
(RTL of commit 85f19d3, where the lane's checks wait for the lane's reset)
ran to the end in 7,873 s, most of it in drc (runs/signoff_re_top.txt):
SIGNOFF FAIL with 20 checks passing. gatesim now passes 24 of 24 runs. ir
fails at 2.87% (VDD) and 2.99% (VSS) at u_lane2 against the top's 2%: this is
the first run in which each lane counted with its own run's 31 mW (before,
only with its Liberty's power). macros, routing, drc, lvs, slack, clocks,
electrical and levels stay open, as listed in signoff/pending.

Top flow changes
----------------

Each change answers a line of that run or of the layout; each was judged at
the clock tree or at global routing, on the same synthesised netlist.

Clock. A branch of the first tree served registers both north and south of
the lane row, with its wire over a lane on M7 (up to 500 ps of wire; plain
registers from 489 to 949 ps at SS, extracted). CLOCK_SPLIT gives clk's
sinks north of 140 um and south of it a root buffer each; the tree builder
takes both as branches of clk and balances them. Each lane's clock buffer
now stands 3 um outside the lane's pin. At the clock-tree stage (SS,
placement estimates; scripts/clock_report.tcl on the trials' 4_cts.odb), in
ps, min to max (spread):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Column above the halo blocked (commit 2d38ef8)
     - Whole column and notch rows blocked (commit c67a348)
   * - staging SRAMs
     - 8
     - 605.8 to 706.0 (100.1)
     - 712.0 to 834.6 (122.6)
   * - gated registers
     - 5,019
     - 582.7 to 615.8 (33.1)
     - 677.0 to 795.9 (118.9)
   * - lane clock pins
     - 4
     - 410.7 to 487.2 (76.5)
     - 530.6 to 611.2 (80.6)
   * - plain registers
     - 1,268
     - 536.6 to 670.4 (133.8)
     - 665.6 to 830.4 (164.9)
   * - all of clk
     - 6,299
     - 410.7 to 706.0 (295.3)
     - 530.6 to 834.6 (304.0)

against 645 ps over all of clk in the first pass's final layout (extracted).
The second trial's placement gave a longer tree (120 ps more latency) and
gated branches spread over 119 ps instead of 33; the tree builder's balance
of the gated branches varies with the placement, and the next step is to
judge it at global route together with the fix for the hub's nets to the
strip (last section). The SRAMs come 50 to
100 ps after the registers, which costs their read paths.

Sensor column. In the first pass the worst setup path (-634 ps) ran through
a placement buffer (place4948) in the rows above the sensor column, which
reach the hub only through a gap of under 2 um between u_lane1 and the notch;
the largest slew miss (2.58 ns) is at that buffer's input. After the first
pass's placement 57 cells stood in the column above the sensor's halo and 9
in the rows under the notch (runs/grt_lane_probe.txt). Three floorplans were
taken to global routing:

.. list-table::
   :header-rows: 1

   * - Cells kept out of
     - WNS at global route (ps)
     - TNS (ps)
     - Worst net
   * - the column above the sensor's halo
     - -581
     - -1,513
     - hub to a buffer in the rows above the column, round u_lane1 (100 fF)
   * - and the rows under the notch
     - -336
     - -3,443
     - hub to a buffer beside the sensor, round u_lane1 (93 fF)
   * - the whole column and the rows under the notch
     - -320
     - -2,213
     - u_stage2 control nets from the hub to the strip through the channel (68 fF each, 425 and 352 ps of wire)

Global routing overflowed in none of them, and M7 carried under 0.4% of
its capacity: the router takes few nets over the lanes. The stage reports,
congestion lines, clock reports and worst paths behind these figures are in
runs/second_pass_trials.txt. On the last trial's
placed database, scripts/check_floorplan.tcl (make check) passes every line:
outline, pins, column of 42.02 um, channels of 11.98 and 11.07 um, the
sensor's halo, the SRAM pairs and the scan chains. Its placement is in
runs/re_top_place_second_pass.png.

Grid. The top's M8 and M9 straps were 1.6 um wide every 21.6 um; they are now
2 um wide (pdngen's maximum on these layers) every 10.8 um, 2.5 times the
conductance, and the IR feed points are written again from the new straps.
The drop has not been measured on a routed top with this grid.

Not done in this pass
---------------------

- The top with the changed flow was not routed. Its first iteration of
  detailed routing takes about an hour on eight threads, and the lane's run
  to the router's end took three.
- The hub's nets to the south strip still run through the channel between
  u_lane0 and u_lane1: the worst paths at global route are u_stage2's
  control and read nets with 350 to 760 ps of wire. In the last trial's
  global route (5_1_grt.odb of commit c67a348's flow) no M7 guide lies over
  a lane's obstruction: 8 lie in the lanes' edge margins outside it, 6 in the
  channel and 11 elsewhere, although the lanes' abstract obstructs only M1 to
  M6 and M7 keeps 68% of its capacity; and no guide on M1 to M6 lies inside
  a lane's obstruction. The abstract's obstruction stops 1.08 um inside the
  lane's west and east edges and about 1 um below its north edge (x 1.08 to
  157.68, y 0 to 109.139 of 158.76 x 110.16), and the routed lane has no
  supply or signal segment there, so the top's wires in those margins are
  legal. In a probe with three test nets from the hub's edge to the strip,
  routed with -allow_congestion, one net overflowed M3 across u_lane1 at
  x = 217 um rather than take M7, and the other two ran down the lanes'
  margins on M5 and M7. This suggests that the router sees no M7 capacity
  over the lanes; finding why is the next step, then routing those nets over
  u_lane1 on M7. Probe outputs: runs/grt_lane_probe.txt.
- No ECO round ran on a routed top. A trial of flow/scripts/eco.tcl (repair
  without routing) on the first pass's top took setup from -634 to -429 ps
  with estimated wires on the new nets; the cause lies in the floorplan.
- Flat timing with the routed lane reads the first-pass top (see
  runs/flat_timing_lane_routed.txt).
