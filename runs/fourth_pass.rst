Fourth pass
===========

The third pass's changes were committed again (ecd1735 to b274e35, see the
note at the head of runs/README.rst) and both levels were built from an
empty build folder. The lane ran first, and the top started beside it on
the lane's views from its tree stage, so that both reached global routing
within an hour. Trial figures from the build folders are excerpted in
runs/fourth_pass_trials.txt (with the stage times,
the routing iterations, the lane's ECO table and the two sets of lane views).

The lane
--------

The rebuilt lane of the third pass failed sign-off on two small items. One
net of 77 loads (a placement buffer) met the 320 ps slew limit at global
route and read 408 ps once routed and extracted, and one clock pin read
60.05 ps at TT against 60 ps. Both come from the same cause: the repairs
work on estimates that the routed wires exceed. The lane's
repair now has a fifth of the slew limit in hand (SLEW_MARGIN = 20), and the ECO
stage checks every clock pin on the final extraction. A clock pin over
82 ps at SS (1.46 times the typical transition for the same load in the
kit's Liberty, so about 56 ps at TT) gets its driver on the next faster
threshold voltage of the same footprint, which changes no wire.

The lane was built at commit 85b22e6 with eight threads: synthesis to the
tree in 19 minutes, global route in 8, detailed routing in 77 (0
violations after the sixth stubborn-tiles iteration), then the finish
stage, the ECO stage and the views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold (ps)
     - Slew misses
     - Hold buffers added
   * - tree
     -
     -
     -
     - 654
   * - global route, after repair
     - +17.5
     - +10.0
     - 0
     - 107
   * - routed and extracted
     - +25.2
     - +4.4
     - 0
     -
   * - after the ECO stage (52 nets rerouted)
     - +25.8
     - +9.2
     - 0
     -

No clock pin needed the faster driver: sign-off reads 52.2 ps at TT on the
worst one. The whole sign-off run (runs/signoff_re_lane_fourth_pass.txt)
says SIGNOFF PASS with 28 checks::

    figures: bench_cycles_per_mb=375 synth_cells=58544 die_area_um2=17489 ... power_mw=30.766
    period_ns=1.111 setup_slack_ns=0.025803 hold_slack_ns=0.009245 timed_endpoints=32776
    SIGNOFF PASS re_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Lane
     - Second pass (signed off)
     - Third pass rebuild
     - Fourth pass
   * - hold buffers
     - 3,921
     - 1,174
     - 1,025
   * - lock-up latches
     - none
     - 90
     - 40
   * - line SRAMs' clock spread at SS
     - 181 ps
     - not measured
     - 7.5 ps (340.3 to 347.8 ps; registers 309.7 to 362.1 ps)
   * - placement utilisation, routed beside it
     - 53.7%, 59.7%
     - 53.7%, 57.8%
     - 53.7%, 57.6%
   * - SLVT share
     -
     - 19.4%
     - 19.4%
   * - IR drop, power
     -
     - 0.38%, 30.81 mW
     - 0.37%, 30.77 mW

The own checks on this lane are in runs/own_checks_lane_fourth_pass.txt
(floorplan and final checks, the clock report at both corners, cell counts).
The picture is runs/re_lane_final.png.

Five mutants survived in the lane's draw (three of 30, two of 20 in control
logic), within the bars. Two had no test that could see them, and the bench
of commit ed1e6db now catches both (doc/verification.rst, Mutant results).
A partial run of the bench, coverage and mutant checks with that bench on
this lane (runs/signoff_re_lane_bench_partial.txt) leaves three survivors,
28 of 30 and 19 of 20, the three that doc/verification.rst argues are
equivalent. The lane's whole run has not been repeated with the new bench.

The top
-------

The top was built at commit 85b22e6 on the lane's views from its tree
stage, seven threads, from 40 minutes after the lane's start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold (ps)
     - Overflow
     - Hold buffers added
   * - tree (clock trunk, then the tree builder below its taps)
     -
     -
     -
     - 2,469 (3,711 in trial re_top6)
   * - global route, after repair (136 slew buffers)
     - +1.9
     - +6.6
     - none
     - 251
   * - routed and extracted, final lane views (flow report)
     - +20.0
     - -43.6
     -
     -

Detailed routing, first attempt. The trunk's non-default rule doubled the
width on M5 to M7. M5 and M6 are RECTONLY in the kit's LEF, and a double-width
wire meeting a via leaves a notch: after eight iterations (11,807 violations
after the first, 65 after the seventh) 84 Rect Only markers remained, all on
the trunk nets (clk_trunk_root_1 45, clk_trunk_north_2 15 and others), and each
stubborn-tiles iteration took almost 4 minutes without progress. The run was
stopped. drt_pre.tcl (commit c32a9b9) kept the rule's double spacing on M5 and M6 at
the layers' own width (the double width stays on M7), and the second attempt
on the same global route, with fourteen threads, ended with no violation
after the sixth stubborn-tiles iteration (11,676, 1,561, 1,102, 40, 5, 5, 0)
in 62 minutes. That setting belongs
where the rule is made, so clock_trunk_top.tcl now creates the rule with
the layers' own width on M5 and M6, and drt_pre.tcl has been removed.
The tree's and global route's estimates (set_wire_rc by layer) do not depend on the
rule's width, so only the global router's reservation on M5 and M6
changes; no run has been made with this form yet.

The lane's abstract. The views written from the lane's tree stage end the
implant obstructions at 109.103 um, the routed lane's at 109.247 um, and the
layout must carry the shipped abstract, so the first pass failed sign-off's
macros check. make top-abstract now swaps the shipped master into the
routed top when only obstructions differ, and stops on any change of size
or pins (its self-test moves one pin). On this top it swapped the four
lanes, and macros and LVS pass.

The tree-stage views also give the lane 30 to 40 ps more clock tree delay
than the routed lane (max_clock_tree_path at SS 331 to 355 ps against 288 to
314 ps), so the top tapped the lane pins for a later lane than it got. With
the final views and extraction the hold of the top misses on 200 endpoints
(worst -43.6 ps at SS, inside the hub from u_stage1's read data to its
staging flop), and flat timing shows 241 boundary hold misses at SS and 275
at FF (runs/flat_timing_fourth_pass.txt). The ECO stage ran on a copy of the
finished top with three threads (runs/eco_top_fourth_pass.txt). Its repair
on the final extraction moved 157 clock drivers to a faster threshold
voltage and estimated setup +23.0 ps, hold +8.0 ps and no slew miss, with
988 nets to route again. The router stopped once with DRT-1231 on two scan
enable pins beside new cells, and the stage destroyed those two nets' wires
and ran it again, as written. That second reroute had not ended when this
record was written, so the ECO's routed figures are not known.

A partial sign-off run on the finished top before its ECO stage (every
check but design, bench, coverage, mutants, gatesim, rtl, crossings,
frozen, antenna, drc, rebuilt, faults and record; runs/signoff_re_top_fourth_pass_partial.txt):

.. list-table::
   :header-rows: 1

   * - Check
     - First-pass layout (whole run)
     - Fourth pass, before the ECO stage
   * - slack
     - setup -634 ps, hold -257 ps
     - setup -10.7 ps (4 endpoints), hold -43.6 ps SS, -23.7 ps FF
   * - electrical
     - 242 slew pins (worst 2.58 ns)
     - 20 slew pins (worst 484 ps)
   * - clocks
     - port skew 101 ps, 8 clock pins over 60 ps
     - port skew 79 ps at FF, clock pin slew 164.7 ps at TT (2,885 pins over)
   * - routing
     - 6,730 router violations
     - 9 markers at u_lane0's north edge, none from the router
   * - lvs, macros, levels
     - fail
     - pass
   * - drc (run alone, runs/signoff_re_top_fourth_pass_drc.txt)
     - 14 of 17 rules fail
     - pass, 292 of 1,458 windows
   * - ir
     - 2.87% (VDD), 2.99% (VSS)
     - 3.04% (VDD), 2.47% (VSS)
   * - power
     - 164.9 mW
     - 165.7 mW

The clock pin slew is the largest new finding. The intake's clock gates are
ICGx1 cells, which drive the first level of their gated trees (105 to 214 ps
at SS at their outputs, from the ECO stage's clock step), and the flow may
not resize them because ICG* is in the dont_use list. The ECO stage moved
157 clock drivers to a faster threshold voltage, which cannot answer
transitions of this size. The fix belongs to the tree: buffer each gate's
output next to the gate, or let the repair choose a stronger ICG. The
IR drop is worst at the hub's north edge, above the staging SRAMs.

Own checks on this top (runs/own_checks_top_fourth_pass.txt): the final
layout check passes (SLVT 5.7%, channels 11.976 and 11.070 um, the sensor
halo), scan shift passes on every chain of both final netlists (20 top
chains, the lanes' included), and the drop at the sensor's supply pins is
0.032% (VDD) and 0.069% (VSS). Its final layout holds 3,866 hold buffers and
67 lock-up latches. The picture is runs/re_top_final.png.

The deck ran alone on this top afterwards and found nothing in its 292
windows (33 minutes on ten cores). Not run on this top: the function
checks and a whole sign-off run, which did not fit in the time left.
