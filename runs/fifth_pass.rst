Fifth pass
==========

The lane was not rebuilt: its flow and RTL have not changed since commit
85b22e6, and its whole sign-off run was repeated on the fourth pass's layout
with the bench of commit ed1e6db (runs/signoff_re_lane_fifth_pass.txt). It
says SIGNOFF PASS with 28 checks, and the figures equal those recorded in
runs/signoff.csv. The one new mutant survivor is argued equivalent in
doc/verification.rst.

The top was rebuilt from synthesis on the lane's final views, so its tree
was balanced against the routed lane's clock tree paths and its routing saw
the shipped abstract. The fourth pass had built it on the lane's tree-stage
views and patched the abstract afterwards (make top-abstract).

The top's clock tree
--------------------

The fourth pass blamed the top's slow clock pins on the intake's ICGx1
gates. A report of every clock net at the slow corner (make clock-nets,
runs/clock_nets_fifth_pass.txt) showed two causes, and the gates were only
part of the first.

* Each gate drove a single BUFx24, the root of its gated tree, over 50 to
  86 um, because the placer had put the gate beside its enable logic and the
  tree builder put the root among the registers. The ICGx1 then reached 105
  to 214 ps at its output.
* The slowest leaf nets ran 85 to 96 um with up to 25 registers (164 ps).
  The tree builder had placed leaf buffers far from their clusters. Its
  obstruction-aware mode moves a buffer that lands on a macro to the
  macro's edge, which is read as the cause: eight BUFx24 of the tree
  stood in the top row of the 14 um channel between u_stage2's SRAMs, and a
  leaf buffer of the trial below stood 105 um from its registers
  (clknet_leaf_51's buffer at x = 170 um, its registers at 275).

The same pile of clock buffers is what the IR check found at the hub's north
edge (runs/ir_trial_fifth_pass.txt): the drop climbs from 0.5% at y = 251 um
to 2.6% at the channel's top row.

The fix is in clock_trunk_top.tcl and the top's settings. Clock gates move
to the centre of the registers they clock before the tree is built. Leaf
clusters hold at most 12 registers within 25 um. The obstruction-aware mode
is off, so the detailed placer finds a row beside the macro for a buffer
that lands on one. After the tree, a buffer that drives only sinks moves to
their centre, a tree net whose slowest load reads over 70 ps at SS is split
in two with a cloned driver (three rounds at most), the sensor's gate drives
the sensor through a BUFx24 of its own (its column holds no cells, so the
gate stands 58 um from the pin), and the trunk gets a repeater every 60 um
instead of 100. The first pad of a balanced group is a BUFx12f, since the
group's roots can now stand apart.

A first trial with only the gates moved and the smaller clusters still had
leaf nets of 107 to 137 um, and the gates' nets stayed at 47 to 87 um.
With the whole fix, the tree stage has one clock net over 82 ps at SS, the
trunk's root net (114 ps at a trunk buffer's input, where the wire crosses
the lane row), against 154 on the routed fourth-pass top, and hold repair
after the tree added 2,635 buffers. Routed, no clock net reads over 82 ps
at SS; the slowest net that drives registers directly is the sens_clk
tree's clknet_2_2_0_sens_clk_regs (72.2 ps over 117 um, 9 loads).

Power grid and feed points
--------------------------

The M8 and M9 straps now stand every 7.2 um instead of 10.8 um (pairs of
2 um straps as close as their spacing allows). The feed points assumed for
the IR check had their rows start at the die's foot, which left the hub's
north edge 37 um from the last row of VDD bumps. The rows are now centred on
the die's height, with VDD and VSS alternating along each row (77 bumps per
rail with the sensor's). On the fourth-pass layout the new feed points alone
took the drop from 3.04% to 2.63% (VDD) and from 2.47% to 2.39% (VSS), so
the feed points were not the main cause.

Placement, global and detailed routing
--------------------------------------

The top was built from synthesis with the flow of commit 5ecad1d, seven
threads to placement, ten for the tree and global routing and fourteen for
detailed routing. The stage times and the lines behind the table are in
runs/fifth_pass_trials.txt.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 10 min
     - placement density 0.60 as before
   * - clock tree and its repair
     - 4 min
     - 2,635 hold buffers, setup +8.4 ps after repair
   * - global route
     - 10 min
     - no overflow, 102 buffers in 64 slew nets, 214 hold buffers, setup
       +7.7 ps
   * - detailed route
     - 55 min
     - 11,647 violations after the first iteration, 0 after the seventh

The ECO stage read the routed and extracted top with setup +31.5 ps, hold
-7.5 ps and 18 slew misses in the flow's own timing (the fourth pass:
-43.6 ps of hold). It found no clock pin over 82 ps at SS, so no driver
changed its threshold voltage, and it added 56 slew buffers in 51 nets and
92 hold buffers, then routed 285 nets again. That routing did not finish.
The router stopped twice with DRT-1231, on u_stage3.stg_rd_data[28]/SI
and then on u_intake.gen_lane[3].work[27]/D as well, pins of cells that
the repair had not touched, and the stage took those nets' wires off and
ran it again as it is written to. The third attempt passed the point where
the first two had stopped but then held 1,338 markers for 60 iterations,
1,302 of them metal spacing on M1 and M2, 1,288 naming a clock net and
1,002 in the south strip (runs/eco_top_fifth_pass.txt). The database it wrote was
set aside and the routed top from before the ECO stage was kept, so the
whole sign-off run below judges that layout.

A second attempt ran on a copy of the build (build/re_top_eco2) with two
changes to the stage. The cells that the repair adds or moves keep a free
site on each side while they are legalised, so that they cannot take the
access of a routed neighbour's pin. A routed clock net that reads over
55 ps at a sink at SS is split in two with a cloned driver, because a long
net's slew comes from its wire and reads almost the same at TT: sign-off read
u_tsens_if.enable_q at 68.9 ps at TT where the flow's extraction gave
72.2 ps at SS, under the 82 ps at which the stage changes a driver's
threshold voltage. The stage split that one net (clknet_2_2_0_sens_clk_regs,
4 and 5 loads). Its router then stopped on the same pin with DRT-1231,
and the attempt was stopped there. The free site did not help, so it was
taken out of the stage again; the split stays, with a guard that keeps the
stage from writing a route that ends with violations. Neither has been
through a finished ECO run.

Sign-off
--------

The whole sign-off run judged the routed top from before the ECO stage
(runs/signoff_re_top_fifth_pass.txt) and says SIGNOFF OPEN. 26 checks
pass, three are open and five do not apply. The passing checks include the deck (on 292 windows), routing (0 markers,
where the fourth pass had 9 at u_lane0's edge: that layout had been routed
against the tree-stage abstract), LVS, IR, macros, levels, the gate-level
bench (24 of 24) and mutants (26 of 30, 18 of 20).

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass (partial run, before its ECO stage)
     - Fifth pass (whole run, before its ECO stage)
   * - setup at SS
     - -10.7 ps, 4 endpoints
     - +19.4 ps
   * - hold
     - -43.6 ps at SS, -23.7 ps at FF, 200 endpoints
     - +5.4 ps at SS, -1.9 ps at FF, 4 endpoints
   * - slew pins
     - 20, worst 484 ps
     - 18, worst 812 ps (u_merge.in_data[275] D)
   * - clock pin slew at TT
     - 164.7 ps, 2,885 pins over
     - 68.9 ps, 1 pin over (u_tsens_if.enable_q)
   * - port skew
     - 79 ps at FF
     - 30.2 ps at SS
   * - IR drop
     - 3.04% (VDD), 2.47% (VSS)
     - 1.58% (VDD), 1.66% (VSS), worst at u_lane2
   * - routing markers
     - 9
     - 0

The runs of the IR check alone on the same layout, before the whole run,
read 1.03% and 0.99% with the worst point at the hub
(runs/signoff_re_top_fifth_pass_partial.txt). The whole run is the figure of
record, and its worst point moved to u_lane2. Why the
two differ is not traced.

The remaining misses are the ones the ECO stage exists for. Its repair, on
estimates, gives hold +8.0 ps and leaves 2 slew pins, and its clock split
answers the one slow clock pin, but its reroute did not finish. The next
step is to find why the router loses the access point of
u_stage3.stg_rd_data[28]/SI after the repair, in both attempts, before the
stage is run again.

Own checks and flat timing
--------------------------

The own checks ran on the fifth-pass layouts with the whole runs' parasitics
(runs/own_checks_fifth_pass.txt). The four-state reset, scan shift through
all 20 chains of the top (the lanes' 16 included) and the 4 of the lane,
the final layout checks (SLVT 19.4% in the lane and 5.7% in the top,
channels of 11.976 and 11.070 um, the sensor's halo) and the drop at the
sensor's pins (0.038% and 0.052%) pass. The top's clk registers arrive
within 525 to 637 ps at SS and its staging SRAMs within 578 to 593 ps (the
fourth pass: 527 to 700 ps and 530 to 656 ps).

Flat timing (runs/flat_timing_fifth_pass.txt) fails on two items. Boundary
hold is met, +21.4 ps at SS and +0.2 ps at FF, where the fourth pass missed
by 37.1 and 27.9 ps: the top was balanced and repaired against the routed
lane's views this time. The top's own 4 hold endpoints miss by 1.9 ps at
FF as in sign-off, and 3 boundary endpoints miss setup at SS by up to
80 ps, the worst a scan input through u_lane2's scan_in to a scan flop's SI,
a path that carries data only in shift mode (doc/partitions.rst).

CI on clean clones of commits 22ce8af and 5e12d3f passed (runs/ci_fifth_pass.txt).
