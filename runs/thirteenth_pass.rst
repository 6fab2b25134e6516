Thirteenth pass: the lane's clock pin and its hold, both levels again
=====================================================================

The twelfth pass left one clock pin of the lane, u_ctx.committed[25][3]/CLK,
at 60.348 ps at TT against sign-off's 60 ps, after its driver had gone to
SLVT. This pass splits slow clock nets in the lane's ECO (24b4718), adds a
second ECO round that repairs hold on the extraction of the first round's
route (cc166e4), and rebuilds the lane from its ECO stage and the top from
synthesis on the lane's new views.

The leaf behind the pin
-----------------------

On the twelfth pass's lane after its last round (the copy of
runs/twelfth_pass.rst), an OpenROAD session with the slow corner's Liberty,
6_final.sdc and 6_final.spef read each clock sink's slew
(scripts/probe_load.tcl and the probes beside it, outputs in
runs/probe_thirteenth_pass.txt). The pin
hangs on clknet_leaf_38_clk_regs, 17 sinks on a
BUFx24 on SLVT at (27.6, 73.8) um: its flops read 31 to 48 ps, but the
u_ctx.committed[25][*] flops 4 to 5 um below and 5 to 6 um left read 54.5 to
65.2 ps, the pin itself 65.2 ps at SS. The leaf's worst sink in the ECO's
table, clknet_leaf_65_clk_regs at 80.5 ps at SS, is an SRAM's clock pin
(u_nbr.gen_line[5].u_line.u_mem/clk, 29 um from its driver), which
sign-off's clock slew check did not name.

The split, and the hold it cost
-------------------------------

Commit 24b4718 sets ECO_CLOCK_SPLIT_PS = 60 for the lane: the ECO's first
round splits a routed clock net whose worst sink reads over 60 ps at SS,
with the span cut and balanced placement of clock_split.tcl that the top's
ECO uses. ``make signoff THREADS=14 SIGNOFF_RECORD=1`` in a clean clone of
24b4718 on the twelfth pass's build folder (/var/cache/aktobe-r13) kept the
lane through its finish stage and redid its ECO stage. The first round split
three leaves: clknet_leaf_66_clk_regs (69.7 ps; 19 and 1 loads),
clknet_leaf_65_clk_regs (81.8 ps; 12 and 6) and clknet_leaf_38_clk_regs
(67.6 ps; 9 and 8). The pin u_ctx.committed[25][3]/CLK then read 45.6 ps
at SS in the flow's extraction (65.2 ps before). But the clone of leaf 65
took the SRAM u_nbr.gen_line[5].u_line.u_mem with it, and that SRAM's clock
arrived later than the first round's wire-load models gave: after the
route the ECO table read +26.9 ps of setup and -20.2 ps of hold, and after
the last round's swaps +21.2 and -14.9 ps. On that database the same probe
at the fast corner found one endpoint under 0 ps, wd_in[0] at -14.9 ps, and
five more under 10 ps. The run was stopped while it wrote the lane's
views.

Commit cc166e4 gives the lane's ECO stage a second round, as the top's has:
hold repaired on the extraction of the first round's route, and only the
nets it touched routed again. The last round also swaps the flop that
launches any endpoint under 2 ps of hold to a slower threshold voltage
(holdvt).

Lane build
----------

``make signoff THREADS=14 SIGNOFF_RECORD=1`` in a clean clone of cc166e4 on
the same build folder, started 16:53 UTC. It kept the lane through its
finish stage (1f5ab28's RTL, 59,545 cells at synthesis) and redid its ECO
stage in about three hours, with three rounds (reports/.../eco.rpt, in
runs/eco_thirteenth_pass.txt):

- first round: the same three splits as above, 16 hold buffers and 6
  other new cells, 883 nets routed again (50 min of detailed routing);
- second round: 8 endpoints short of hold on the route's extraction,
  8 hold buffers, 238 nets routed again; the first attempt stopped on
  DRT-1231 at one flop's scan-enable pin, and the second, with that net's
  wires destroyed too, routed clean;
- last round: 6 clock drivers to SLVT, no endpoint under 2 ps of hold,
  no path under 5 ps of setup;
- after it: +22.3 ps of setup and +9.2 ps of hold in the flow's
  extraction, no slew or capacitance miss.

runs/re_lane_final_thirteenth_pass.png is this lane (``make pictures``'s
rule for the final lane).

Lane sign-off
-------------

The lane's sign-off step of the same command, ``signoff run
signoff/re_lane.toml -j 4 --record`` beside the top's build, 2,762 s
(runs/signoff_re_lane_thirteenth_pass.txt)::

   SIGNOFF PASS re_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- setup +22.3 ps at SS, hold +9.2 ps at FF and +24.5 ps at SS;
- worst clock pin slew 47.8 ps (sign-off's clock_slew_ps; the check's
  limit is 60 ps at TT), port skew 17.3 ps;
- bench 9 of 9, gatesim 12 of 12, equivalence and RTL comparison pass;
- lines 99.25%, branches 99.29%; mutants 93.3% of the main draw and 95% of
  the control draw;
- IR drop 0.41%, power 30.89 mW; deck clean, LVS clean, no router
  violation;
- 59,545 cells at synthesis, 60,750 placed.

The recording run wrote the lane's rows of runs/signoff.csv; the top's rows
are still the eighth pass's.

Top
---

The same command rebuilt the top from synthesis on this lane's views: its
synthesis, floorplan, placement, tree and global routing stages were
recorded, and detailed routing had begun at 20:40 UTC when this record was
written. The top's ECO stage, its sign-off and the own checks had not run,
and no top of the head is signed off.

CI
--

``.ci/run`` on clean clones with an empty HOME passed on 24b4718 (about
32 min) and on cc166e4 (2,001 s), beside the lane's build.

Weaknesses
----------

- The second round mends the hold that the split cost, not its cause: the
  first round times split clock nets with wire-load models, and the span
  cut put an SRAM's clock pin on a clone whose output wire reached it late.
  Timing the split nets with an estimate, or keeping macro clock pins on
  the original driver, was not tried.
- The split's trigger counts the SRAM clock pins, which sign-off's clock
  slew check did not name in either pass; leaf 65 was split for an SRAM
  pin alone. Its clone's SRAM pin, u_nbr.gen_line[5].u_line.u_mem/clk,
  read 75.1 ps at SS in the first round (the ECO table) and, on the
  signed-off lane, 73.5 ps at SS and **70.3 ps at TT**, over the 60 ps that
  sign-off holds register clock pins to at TT. The other five SRAMs read
  32.2 to 51.2 ps at TT (probe_clock_net.tcl with INSTS='*u_mem',
  runs/probe_thirteenth_pass.txt). Sign-off's clock slew item counts 7,988
  of the tree's 7,994 clock pins, leaving out the six SRAM pins, and
  passes (runs/signoff_re_lane_fourteenth_pass.txt); the SRAM's Liberty limit is met (electrical
  check). Mending it needs a new lane ECO stage (a driver of the SRAM's
  own, or the SRAM kept on the original driver), and with it a new top.
- lane-eco-stage-run repeats the round structure of top-eco-stage-run in
  the Makefile; merging them would change the lane ECO stage's key and
  redo it, and was left for the next layout change.
- The probes (scripts/probe_*.tcl) are diagnostics that no make target or
  CI runs; probe_clock_net.tcl was seen to stop on an instance pattern that
  matches nothing and on an instance with neither a CLK nor a clk pin
  (clkbuf_leaf_65_clk_regs_eco_split), the others were not run on a bad
  input.
