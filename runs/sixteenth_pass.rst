Sixteenth pass: both levels rebuilt from an empty build folder with the mends
==============================================================================

The fifteenth pass left the top failing two sign-off checks and the lane
0.2 points over its placement utilisation. The build folder that held the
thirteenth to fifteenth passes' stages was gone when this pass began, so
both levels are built again from the committed files, with every mend in
place before the stages that it changes.

What changed
------------

- **Lane RTL** (5204d24). The spatial direct references are captured in
  the cycle that captures the direct vectors they select, and both commit
  cycles read them from there. 1f5ab28 held a copy of the commit_go cycle's
  references for the line write and muxed it with the live ones; that form
  synthesised about 1,000 cells larger than the RTL before it. The lane now
  synthesises to 58,179 cells (59,545 at 1f5ab28, 58,544 for release 1.0).
  The lane bench (9 of 9, direct_line and direct_edge among them) and the
  top bench (17 of 17) pass on it through sign-off's bench check.
- **Scan first-stage test** (5204d24). scan_first_stage now counts an
  output pin of a macro or hardened block as another clock's data unless
  the flop's own clock alone reaches that block's inputs; the stitcher and
  the floorplan check both use it. On a trial top placed from 1ea2c7e the
  check misses a chain that ends on the alarm synchroniser's first stage,
  where the test as of fa2ece8 passed it (runs/scan_end_sixteenth_pass.txt).
- **Crossing repeaters** (1ea2c7e). The ECO's repeaters step drives any
  stretch of a chain longer than ECO_REPEATER_UM from a BUFx12f
  (ECO_REPEATER_CROSS_CELL), and puts one at the driver where the net's own
  driver would drive it. make eco-selftest on this pass's lane finds 5 such
  stretches across the SRAM columns (runs/eco_selftest_sixteenth_pass.txt).
- **ECO in two stages** (1ea2c7e). Each level's ECO is the first round
  (lane-eco-first, top-eco-first) and the second round with the last
  (lane-eco-second, top-eco-second); the second starts again from the
  first's result in results/eco_first. One recipe serves every round.
- **Pending** (8faa779). signoff/pending lists the own boundary-timing
  check with its fifteenth-pass figure.
- **Register names in synthesis** (0434673, cb416da), after the first
  lane's sign-off below: both levels map arrays to registers word by word
  before synthesis (flow/scripts/synth_canonical.tcl) and synthesise with
  -nordff -nofsm, and signoff/re_lane.toml lists under [[retimed]] the 69
  lane registers that Yosys removes or merges.

The runs
--------

Three builds ran, each from an empty build folder:

.. list-table::
   :header-rows: 1

   * - Build
     - Command and commit
     - Reached
   * - /var/cache/aktobe-r19
     - ``make lane-gds THREADS=14`` at 5204d24 (21:21 to 22:46 UTC), then
       ``make signoff THREADS=14 SIGNOFF_RECORD=1`` at 8faa779, which kept
       the lane through finish
     - lane signed off with one failed check (rtl); the top in detailed
       routing when the command was stopped (00:55)
   * - /var/cache/aktobe-r21
     - ``make signoff THREADS=14 SIGNOFF_RECORD=1`` at 0434673
     - stopped in the lane's placement (01:46), since that synthesis still
       failed the rtl check
   * - /var/cache/aktobe-r22
     - ``make signoff THREADS=14 SIGNOFF_RECORD=1`` at cb416da, from 01:46
     - the lane through its finish stage (03:02 UTC), its ECO's first round
       running when the pass ended

First lane (r19)
----------------

runs/lane_build_sixteenth_pass.txt has the excerpts:

- placement: 58,468 cells after repair; the floorplan check reads 53.4%
  placement utilisation (7,556 um2 of cells in 14,161 um2 of rows), SLVT
  18.8%, four chains of 1,974 and 1,975 flops;
- tree and global route: 11 and 98 hold buffers, +57 ps of setup, no
  overflow;
- detailed route: 20,771 violations after the first pass, 0 after the
  seventh, 346,326 um, 53 min.

The ECO stages (reports/.../eco.rpt) took 22:47 to 00:21 UTC:

.. list-table::
   :header-rows: 1

   * - Row
     - Setup (ps)
     - Hold (ps)
   * - first: routed and extracted, before the ECO
     - +1.6
     - +4.7
   * - first: routed and extracted after the ECO
     - +15.2
     - -29.0
   * - second: routed and extracted after the ECO
     - +14.3
     - +10.1
   * - final: routed and extracted after the ECO
     - +14.3
     - +9.4

The first round put one leaf driver on SLVT, split two leaves
(clknet_leaf_47_clk_regs, 6 and 6 loads; clknet_leaf_71_clk_regs, 11 and
2), repaired 26 setup and 23 hold endpoints (25 hold buffers) and routed
1,203 nets again. The split of leaf 71 moved the clock pins of SRAMs
u_nbr.gen_line[4] and [5] onto the clone, and the route left eight data
pins of gen_line[5] and one of gen_line[4] short of hold, the worst
wd_in[38] at -29.0 ps at FF (runs/probe_sixteenth_pass.txt), as the
thirteenth pass saw behind leaf 65. The second round repaired 19 hold
endpoints with 28 buffers and routed 633 nets again; the last round put
three clock drivers on SLVT and found nothing else to do.

Its sign-off, ``signoff run signoff/re_lane.toml -j 4 --record`` beside
the top's build (runs/signoff_re_lane_sixteenth_pass.txt)::

   SIGNOFF FAIL re_lane (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +14.3 ps at SS, hold +9.4 ps at FF and
+25.6 ps at SS, worst clock pin slew 52.9 ps, port skew 17.2 ps, bench 9
of 9, gatesim 12 of 12, equivalence with the synthesised netlist, LVS,
DRC on 39 windows, lines 99.24% and branches 99.29%, mutants 28 of 30 and
19 of 20, IR drop 0.37%, 30.95 mW, 58,173 cells at synthesis and 59,727
placed. The run wrote the lane's rows of runs/signoff.csv in that clone
only; they were not committed.

The rtl check
-------------

The rtl check found 357 registers of the RTL without a partner in the
final netlist and 440 of the netlist without one in the RTL, and 10
outputs, 4,615 registers and 312 SRAM inputs that differ in its random
runs. The same check on fa2ece8's lane RTL, synthesised on this machine,
fails the same way (runs/rtl_check_sixteenth_pass.txt, run 1), although
that RTL's lane passed it in the thirteenth and fourteenth passes; the
synthesis gives the cell count of then (59,551 in Yosys's statistics, 6 more than
sign-off's 59,545, as 58,179 and 58,173 on this pass's first lane), so the difference lies in how the installed tools name
registers, not in this pass's changes. Three causes were found by running
the check on synthesised netlists alone (runs 2 to 5, 4 to 7 min each):

- Yosys widened some arrays into fewer, wider words, and memory_map named
  the registers after the widened word (pmv_direct[1] became
  pmv_direct[0][26..51], ref_cap[1] ref_cap[0][3..5]);
- it merged registers into the read ports of arrays that it took for
  memories, and built them again under names of its own (338 flip-flops
  named _N_);
- it recoded small state registers one-hot (u_pred.n_dir, n_sel_a,
  n_sel_b).

With the arrays mapped word by word before synthesis and -nordff -nofsm,
69 registers of the RTL were left without a partner, the committed set's
slots 6 and 18, entries 28 and 29 of each walk bank and single bits, which
Yosys removes or merges into others. Listed under [[retimed]], the check
passed: 7 of 7 items, with 980 of 24,010 compare points resting on 20,000
random cycles. The top's synthesised netlist passed it too. The lane then
has 58,198 cells at synthesis (58,179 before).

Top
---

On the first lane's views the top was placed with the new stitcher
(chains of 3,283, 3,284, 1,057 and 33 flops; make check passes on its
placed database), built through global routing, and stopped in detailed
routing with the command; its layout is not kept.

The head's build (r22)
----------------------

``make signoff THREADS=14 SIGNOFF_RECORD=1`` in a clean clone of cb416da on
the empty folder /var/cache/aktobe-r22, from 01:46 UTC (make log
/var/cache/aktobe-logs/r22.log; excerpts in runs/lane_build_head_sixteenth_pass.txt).
Synthesis gave 58,198 cells, every flip-flop under its RTL name. The
placed lane fills 52.9% of its rows (7,486 um2 of cells in 14,161 um2),
SLVT 16.9%, four chains of 1,926 flops. The tree and global route
inserted 802 and 202 hold buffers (11 and 98 on the first lane), and the
flow's report after global routing reads +1,187 ps for clk, more than the
period, which was not looked into. Detailed routing ended clean after
eight passes in 42 min, and the finish stage was recorded at 03:02 UTC.
The ECO's first round read -8.7 ps of setup and +3.5 ps of hold on the
routed extraction, and +7.3 and +10.1 ps after its repair with wire-load
models; its route was running when the pass ended, so the lane's ECO,
views and sign-off and the whole top remain to be run.

CI
--

``.ci/run`` on clean clones with an empty HOME passed on cbf8909 in
21 min 18 s and on 1c27198, with the head's synthesis settings, in
17 min 32 s (runs/ci_sixteenth_pass.txt). The top's mutant draws with the
new lane RTL read 27 of 30 and 18 of 20, as before.

Weaknesses
----------

- No layout of the head is finished, and neither level of the head is
  signed off.
- The lane's rtl check rests on [[retimed]] for 69 registers and on
  random cycles for 980 compare points; that Yosys removes those
  registers for the reasons that the entry gives was not shown register
  by register.
- On the first lane, the SRAM clock pins u_nbr.gen_line[5].u_line.u_mem/clk and
  gen_line[4] read 126.6 and 91.5 ps at TT (130.3 and 95.9 ps at SS) on
  the lane, against 60 ps for register clock pins and the SRAM view's
  227 ps. Both hang on the clone that the first ECO round split from leaf
  71; the tree step hung them on that leaf, whose flops stand 36 to 40 um
  from them, and the clone stands 28 and 51 um from the pins. Sign-off's
  clock slew check leaves the SRAM pins out. A driver of their own beside
  the SRAM column, given at the tree step, would need the lane to be
  rebuilt from its tree and was not tried.
- The lane's routed setup before its ECO (+1.6 ps in the ECO's extraction)
  is far below the +57 ps of global routing.
