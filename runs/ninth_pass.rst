Ninth pass: make signoff from a clean checkout
==============================================

This pass runs ``make signoff THREADS=14`` as one command in a clean clone
of commit 6057764, with its build folder empty, and records what it gave:
both levels SIGNOFF PASS and every own check passing, on layouts
byte-identical to the signed-off ones.
Beside it, work that needs no new layout: the lane's three surviving
mutants traced, the cause of the boundary-hold gap measured, and two
changes to the ECO stage's script that leave its decisions as they were
(shown by dry runs).

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=14`` ran as one command in a clean clone of commit
6057764, with build/ a link to an empty folder, from 00:52 to 05:09 UTC
(4 h 16 min 44 s by /usr/bin/time; exit status 0). The clone's flow is
release 1.0's: the commits between 97828cd and 6057764 change records,
documents and comments only. In order, as the command runs them:

- The lane: synthesis to GDS (detailed routing 36 min), its ECO stage, its
  views, then its sign-off run at -j 8, which says **SIGNOFF PASS with 29
  checks** at 02:23 (runs/signoff_re_lane_ninth_pass.txt): setup +26.3 ps,
  hold +9.6 ps at FF, 30.77 mW, IR 0.37%, mutants 29 of 30 and 19 of 20.
  This time the tool set full-draw mutant 29 aside by its own rule and drew
  another, which the bench caught; 30 and 105 survived as before.
- The top: synthesis to GDS (detailed routing 42 min), its ECO stage (both
  rounds, the reroute 47 min), then its sign-off run at -j 8, which says
  **SIGNOFF PASS with 30 checks** at 04:58
  (runs/signoff_re_top_ninth_pass.txt): setup +30.5 ps at SS, hold +4.4 ps
  at FF and +17.5 ps at SS, worst clock pin 46.0 ps at TT, port skew
  33.4 ps, IR 1.58% and 1.66%, 165.9 mW, mutants 26 of 30 and 18 of 20,
  DRC, LVS and routing clean.
- The own checks, all passing (runs/own_checks_ninth_pass.txt): the
  four-state reset, scan shift through every chain, flat timing in both
  modes at SS and FF (func setup +14.5 ps at SS, hold +4.3 ps at FF;
  runs/flat_timing_ninth_pass.txt), the floorplan and final-layout checks
  (lane placement utilisation 53.7%, SLVT shares, channels, sensor halo),
  the clock report and the drop at the sensor's supply pins (0.038% and
  0.052%).

The build repeats the signed-off layouts exactly
(runs/eco_ninth_pass.txt): both ECO stages' tables repeat the rows of the
runs that were signed off, row for row, and both levels' final netlists
and DEFs, and the lane's four views, are byte-identical to those of the
seventh pass's lane and the eighth pass's top. The lane's database
checksums in the flow's summary lines equal the signed-off build's from
synthesis to 5_3_fillcell. The top's equal them from synthesis to the
tree stage and differ from global routing on; the top's global-route log
differs from the signed-off build's only in paths, times and that
checksum, and its detailed routing took the same 8 iterations from 10,963
violations to 0. Why the top's databases differ is not traced. The hold
buffers per step are the same (top 2,575, 213 and 107, as in
runs/eco_top_clean_build.txt; lane 654, 107 and 22, as in
runs/fourth_pass_trials.txt and runs/seventh_pass.rst). These comparisons are in runs/eco_ninth_pass.txt. Flat timing's
summary equals the eighth pass's in every row but the run times.

What this run does not include: ``signoff run`` was called without
``--record`` (the make target does not pass it), so runs/signoff.csv keeps
the eighth pass's figures, which are the same; and no release run
(``--release``) was made on this build. Stage times are in the flow's logs
of the build; the longest steps were the two levels' detailed routing and
the top's ECO reroute.

The lane's surviving mutants
----------------------------

The lane's whole run of the seventh pass left mutants 29 and 30 of the
full draw and 105 of the control draw. They are the first three rows of
the table of equivalent mutants in doc/verification.rst. Each was planted
in the RTL beside its unmutated value, active in lane 0 only
(tests/cases/mutants: slot_gate2_bit3_stuck0.diff,
intra_chroma_q0_stuck0.diff, avail_b_enable_inverted.diff), and run
through the lane's four bench runs with Verilator. All sixteen runs pass
(runs/mutant_tests_ninth_pass.txt):

- 29: slot values at a load are 0 to 8 in every run, so gate 2's enable
  never differs.
- 105: ``avail_b`` differs in 9, 31, 21 and 0 cycles, all in the
  sequencer's line state, none in the states that read it.
- 30: ``intra_chroma_q`` differs in 715 and 592 cycles, never in a second
  commit cycle, the only cycle that reads it. Lane 0's runs make four
  intra 16x16 commits, with chroma prediction 0 and 2, where bit 0 is 0
  anyway. The row's argument (committed slots 5 and 17 are read by no
  price) rests on reading the RTL; the bench's stimulus has no intra
  16x16 commit with chroma prediction 1 or 3 in lane 0, a gap listed in
  doc/verification.rst.

The boundary-hold gap, measured
-------------------------------

The eighth pass found the top's hold at lane inputs 10.6 to 11.6 ps better
than flat timing's, and suspected the views' missing derates.
``make view-derate-delta`` (scripts/view_derate_delta.tcl) now times each
lane input in the view's own session with and without the derates, each
launched at the clock's ideal edge so that only the lane's capture clock
and data paths count, as in the view's arcs. On the routed lane the
derates take 11.05 ps of hold at lfin_data[7], where the measured gap at
u_lane2's pin was 11.25 ps, and 10.4 to 13.2 ps at the lane's inputs at
FF; setup loses 18.0 to 24.3 ps at SS (runs/diagnostics_ninth_pass.txt,
section 1). The fix at the cause is views whose check arcs carry those
figures; it needs the top built again on new views and is not made. The
top keeps its 15 ps margin (step lanehold), which covers 13.2 ps.

The ECO stage's script
----------------------

Two changes, neither of which alters a decision:

- ``faster_vt`` and ``slower_vt`` are one proc, ``next_vt``, with a
  direction; a failed database-pin lookup of a hold path's start point
  gets its own warning (FLW-1019) instead of the "starts at no flop"
  label. A dry run of all four last-round steps with lowered thresholds
  on the eighth pass's final top gives the same 1,674 FLW lines before
  and after, 980 swaps among them (section 2).
- The before-and-after table took worst slack from OpenSTA's incremental
  figure, which goes stale after swapMaster: in a dry run it read
  -2,089.9 ps where every path group's worst was +15.0 ps and no path was
  under -100 ps (section 3). That is the likely cause of the eighth pass's
  in-session row of -20,503.5 and -1,373.3 ps. The table and the state
  report now take worst slack and TNS from the paths; the same dry run
  gives the same 1,670 decision lines and a row of +19.9 ps.

The clean run above used the script before both changes.

After the run
-------------

Commits after 6057764 change, besides records and documents: eco.tcl
(the two changes above, shown by dry runs to leave every decision as it
was), the diagnostic scripts (view_derate_delta.tcl, fold_view_derates.py,
lane_input_hold.tcl, top_corner_session.tcl, shared by three of them), the
make target view-derate-delta, and the test inputs under
tests/cases/mutants and tests/cases/view_fold. None of them is read by a
build step before the top's ECO stage, and the ECO stage's decisions are
unchanged, so the run above stands for the flow at the head; it was not
run again at the head. CI on clean clones of b9becf1 and cbcc0b7 passed
in 14.7 and 15.3 minutes (runs/ci_ninth_pass.txt).

Open after this pass
--------------------

- The lane's views still carry no derates; the fold above is the fix, not
  built (the top would be built again on new views).
- The top's hold repair still runs on wire-load estimates before its
  reroute, and step holdvt mends what that leaves; the split clock net's
  clone still stands at the far sink; the repeaters step still chooses its
  nets on the extraction from before the reroute.
- The bench makes no intra 16x16 commit with chroma prediction 1 or 3 in
  lane 0.
