Runs
====

Every run that decided something has a record beside this table, and
history.rst tells what each pass changed and why, with release 1.0 and the
runs behind its figures. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% derates; before the clock tree it is with ideal clocks and placement
parasitics. Hold is not repaired before the clock tree, overflow and DRC
need routing, so those columns are empty until then.

Commit names in the third-pass records. The third pass's records name the
commits its runs were made at (0526f3d and 6c7c9fc for the RTL; 5321d68,
50b032c, 84f1084, 3743ec3 and 0cf9279 for the flow). Those commits are not
in this history: the same work was committed again, grouped by subject, as
ecd1735 (the lock), ba47bb7 (RTL: 0526f3d and 6c7c9fc), 40a0380 (top flow:
50b032c and 84f1084), 36f1884 (scan order, SRAM leaves and the lane's
constraints: 5321d68), 130c443 (ECO stage and own checks: 3743ec3 and
0cf9279) and 73e9f80 (hand-off views). The intermediate states that single
runs read (the lane's rebuild without the lambda change of 6c7c9fc, for
one) are not kept as commits, so those runs cannot be rebuilt exactly from
this history; the runs of the fourth pass name commits of this history.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane, ABC speed script, LVT and RVT
     - re_lane
     - detailed placement
     - -271
     - -114,241
     -
     -
     -
     -
     - first_placement.rst
   * - lane, ABC area script, SLVT open
     - re_lane
     - detailed placement
     - -78
     - -13,153
     -
     -
     -
     -
     - first_placement.rst
   * - lane, retimed RTL (commit c74629b), flow of commit 5a58451
     - re_lane
     - detailed placement
     - +104 (worst slack)
     - 0
     -
     -
     -
     - 9,774 in a 158.76 x 110.16 die
     - first_placement.rst
   * - top with placed-lane views, flow of commit 5a58451
     - re_top
     - detailed placement
     - +106 (worst slack)
     - 0
     -
     -
     -
     - 80,345 in a 530.28 x 265.14 L
     - first_placement.rst
   * - lane clock tree and repair, commit 35c7f1a
     - re_lane
     - clock tree
     - -179
     - -17,351
     - 8,962 hold buffers inserted
     -
     -
     - 10,234
     - lane_cts_trial.rst
   * - lane, first full pass (flow of commit 0767985 and later)
     - re_lane
     - global route
     - -0.6
     - -0.6
     - 0 endpoints (3,532 + 389 hold buffers)
     - 0
     -
     - 10,624
     - first_full_pass.rst
   * - top, first full pass, lane views from the lane's clock tree
     - re_top
     - clock tree
     - -166 (flow report)
     - -7,023
     - 6,380 hold buffers
     -
     -
     - 80,852
     - first_full_pass.rst
   * - top, first full pass
     - re_top
     - global route
     - -725
     - -11,502
     - 398 endpoints
     - 0
     -
     -
     - first_full_pass.rst
   * - top, first full pass, detailed route stopped after iteration 0
     - re_top
     - final report (extracted)
     - -634
     - -7,426
     - 225 endpoints
     - 0
     - 11,267 router violations
     - 81,504
     - first_full_pass.rst
   * - lane, first full pass, detailed route stopped after iteration 1
     - re_lane
     - final report (extracted)
     - +20 (worst slack)
     - 0
     - 0 endpoints
     - 0
     - 2,822 router violations
     - 10,624
     - first_full_pass.rst
   * - lane, second pass, detailed route to the router's end (flow of commit a91ea8a)
     - re_lane
     - final report (extracted); whole sign-off run PASS
     - +16.8 (worst slack)
     - 0
     - +0.8 (sign-off, FF)
     - 0
     - 0 router violations; deck clean
     - 8,407 (cells)
     - second_pass.rst, signoff_re_lane.txt
   * - top, first-pass layout, complete whole sign-off run
     - re_top
     - sign-off (extracted)
     - -634
     - -6,839 (40 endpoints)
     - -257 (FF)
     - 0
     - 6,730 router violations, 501 deck markers
     - 5,282 (cells)
     - second_pass.rst, signoff_re_top.txt
   * - top, second-pass flow: clock root per side, column above the sensor's halo blocked, M8/M9 2 um every 10.8 um (commit 2d38ef8)
     - re_top
     - global route
     - -581
     - -1,513
     -
     - 0
     -
     -
     - second_pass.rst
   * - top, as above, and the rows under the notch blocked
     - re_top
     - global route
     - -336
     - -3,443
     -
     - 0
     -
     -
     - second_pass.rst
   * - top, as above, and the whole sensor column blocked
     - re_top
     - global route
     - -320
     - -2,213
     -
     - 0
     -
     -
     - second_pass.rst
   * - top, trial re_top4's tree with M7 open over the lanes (empty M8 for the global router)
     - re_top
     - global route
     - -51
     - -1,378
     - -47
     - 0
     -
     -
     - third_pass.rst
   * - top, RTL with the staging flops (commit 0526f3d), CLOCK_SPLIT, M7 open (re_top5b)
     - re_top
     - global route
     - -98
     - -3,325
     - -32
     - 0
     -
     -
     - third_pass.rst
   * - top, as above with the clock trunk (re_top5a)
     - re_top
     - global route
     - -70
     - -1,288
     - -29
     - 0
     -
     -
     - third_pass.rst
   * - top, as above with repair after global route (re_top5c)
     - re_top
     - global route, repaired
     - +5.7
     - 0
     - +8.0
     - 0
     -
     -
     - third_pass.rst
   * - top, flow of commit 50b032c, RTL of commit 6c7c9fc (re_top6)
     - re_top
     - global route, repaired
     - +6.9
     - 0
     - -0.45
     - 0
     -
     -
     - third_pass.rst
   * - lane rebuild, RTL of commit 0526f3d, scan in branch order, SRAM leaves, 10 ps hold margin (re_lane_r2)
     - re_lane
     - global route
     - +4.7
     - 0
     - +10.0
     - 0
     -
     -
     - third_pass.rst
   * - lane rebuild, detailed route to the router's end (5 iterations), final report
     - re_lane
     - whole sign-off run FAIL (electrical, clocks)
     - +1.8 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0 router violations; deck clean
     - 8,138 (cells)
     - third_pass.rst, signoff_re_lane_rebuild.txt
   * - lane rebuild, ECO stage (88 nets rerouted)
     - re_lane
     - stopped in detailed route (DRT-1231)
     - +1.8
     - 0
     - +10.0 (estimated)
     -
     - 380 router violations when it stopped
     -
     - third_pass.rst
   * - top trial re_top6, detailed route (five threads), two iterations
     - re_top
     - detailed route, not ended
     -
     -
     -
     -
     - 11,426, then 1,585 router violations
     -
     - third_pass.rst
   * - lane, flow of commit 85b22e6, RTL of commit ba47bb7, SLEW_MARGIN 20, from an empty build folder
     - re_lane
     - global route, repaired
     - +17.5
     - 0
     - +10.0
     - 0
     -
     -
     - fourth_pass.rst
   * - the same lane, routed, after its ECO stage (52 nets)
     - re_lane
     - signed off (whole run PASS)
     - +25.8
     - 0
     - +9.2
     -
     - 0
     - 8,117
     - fourth_pass.rst, signoff_re_lane_fourth_pass.txt
   * - top, flow of commit 85b22e6 on the lane's tree-stage views
     - re_top
     - global route, repaired
     - +1.9
     - 0
     - +6.6
     - 0
     -
     -
     - fourth_pass.rst
   * - the same top, detailed routing with the trunk at double width on M5 and M6
     - re_top
     - detailed route, stopped after 8 iterations
     -
     -
     -
     -
     - 84 Rect Only markers on the trunk nets
     -
     - fourth_pass.rst, fourth_pass_trials.txt
   * - the same top, detailed routing with drt_pre.tcl (commit c32a9b9), finish, make top-abstract
     - re_top
     - routed, before its ECO stage (partial sign-off run)
     - -10.7
     - -26.8
     - -43.6
     -
     - 0 from the router, 9 in sign-off's check
     - 5,240
     - fourth_pass.rst, signoff_re_top_fourth_pass_partial.txt
   * - top, flow of commit 5ecad1d on the lane's final views
     - re_top
     - global route, repaired
     - +7.7
     - 0
     - +8.0
     - 0
     -
     -
     - fifth_pass.rst
   * - the same top, routed and finished (whole sign-off run, before its ECO stage)
     - re_top
     - routed, SIGNOFF OPEN
     - +19.4
     - 0
     - -1.9 (FF)
     -
     - 0 from the router, 0 in sign-off's check, deck clean
     - 5,180
     - fifth_pass.rst, signoff_re_top_fifth_pass.txt
   * - the same top, ECO stage (two attempts)
     - re_top
     - reroute not converged, set aside
     - +31.5
     - 0
     - +8.0 (estimated)
     -
     - 1,338 markers after 64 iterations
     -
     - eco_top_fifth_pass.txt
   * - the same top, ECO stage routed incrementally (changed nets and their neighbours)
     - re_top
     - DRT-1231 at the third iteration, stopped
     - +31.5
     - 0
     - +8.0 (wire-load models)
     -
     - 897 after the second iteration
     -
     - sixth_pass.rst, eco_top_sixth_pass.txt
   * - the same top, ECO round 1 (lane pins buffered, every net routed again)
     - re_top
     - routed and finished, set aside
     - +35.1
     - 0
     - -1.6 (FF)
     -
     - 0 from the router; 79 slew and 23 capacitance misses
     -
     - sixth_pass.rst, eco_top_sixth_pass.txt
   * - round 1's top, ECO round 2
     - re_top
     - routed and finished, set aside
     - -595.3
     - -873.0
     - +7.6
     -
     - 0 from the router; 75 slew and 12 capacitance misses
     -
     - sixth_pass.rst, eco_top_sixth_pass.txt
   * - the top before the ECO, ECO round 3 (delay cells freed for the hold repair alone), 6 threads
     - re_top
     - routed and finished, not judged by sign-off
     - +31.8
     - 0
     - +6.0
     -
     - 0 from the router; 24 slew misses, no capacitance miss
     -
     - sixth_pass.rst, eco_top_sixth_pass.txt
   * - the fifth pass's routed top before its ECO stage, this pass's constraints (whole sign-off run)
     - re_top
     - routed, SIGNOFF OPEN
     - +46.5
     - 0
     - -1.9 (FF)
     -
     - 0 from the router, 0 in sign-off's check, deck clean
     - 5,180
     - sixth_pass.rst, signoff_re_top_sixth_pass.txt
   * - the fifth pass's top before the ECO, ECO round 4 (repeater chains, inserted from the load end), 14 threads
     - re_top
     - routed and finished, set aside (chains ran backwards)
     - -1,859.5
     -
     - +2.6
     -
     - 0 from the router; 73 slew and 1 capacitance misses
     -
     - eco_top_seventh_pass.txt
   * - lane from a clean clone, commit 593c468, THREADS=14 (stages checksum-equal to the fourth pass's), after its ECO stage (591 nets)
     - re_lane
     - signed off (whole run PASS, release run PASS)
     - +26.3
     - 0
     - +9.6
     -
     - 0
     - 8,118
     - seventh_pass.rst, signoff_re_lane_seventh_pass.txt
   * - top from a clean clone, commit 593c468, THREADS=14, routed and finished before its ECO stage
     - re_top
     - routed (flow's extraction)
     - +22.6
     - 0
     - -7.5
     - 0
     - 0 from the router; 22 slew pins
     -
     - seventh_pass.rst, eco_top_clean_build.txt
   * - the same top, ECO first round (159 repeaters on 81 nets, 107 hold buffers, every net routed again)
     - re_top
     - routed and finished; sign-off partial: 1 slew pin (320.5 ps), 1 clock pin (60.59 ps at TT)
     - +22.0
     - 0
     - +5.2
     -
     - 0 from the router
     -
     - seventh_pass.rst, eco_top_clean_build.txt
   * - the same top, ECO last round (threshold-voltage swaps on 38 drivers, commit f46b100; whole sign-off run)
     - re_top
     - routed, SIGNOFF OPEN (clocks: one pin at 60.158 ps at TT)
     - +29.8
     - 0
     - +6.5 (FF)
     -
     - 0 from the router, 0 in sign-off's check, deck clean
     - 5,202
     - seventh_pass.rst, signoff_re_top_seventh_pass.txt
   * - the seventh pass's routed top, ECO stage again from the flow's routed top (commit 8839552: the clock split's span cut, step lanehold), 14 threads
     - re_top
     - routed and finished, set aside (sign-off partial: hold -3.2 ps at FF on one endpoint; clocks and electrical pass)
     - +30.5
     - 0
     - -3.2 (FF)
     -
     - 0 from the router
     -
     - eighth_pass.rst, eco_top_eighth_pass.txt
   * - the same, ECO stage again with step holdvt (commit afb4787); whole and release sign-off runs
     - re_top
     - signed off (whole run PASS, release run PASS)
     - +30.5
     - 0
     - +4.4 (FF)
     -
     - 0 from the router, 0 in sign-off's check, deck clean
     - 5,202
     - eighth_pass.rst, signoff_re_top_eighth_pass.txt
   * - make signoff THREADS=14 as one command, clean clone of commit 6057764, empty build folder: the lane
     - re_lane
     - signed off (whole run PASS, 29 checks); layout byte-identical to the seventh pass's lane
     - +26.3
     - 0
     - +9.6 (FF)
     -
     - 0 from the router, 0 in sign-off's check, deck clean
     - 8,118
     - ninth_pass.rst, signoff_re_lane_ninth_pass.txt, eco_ninth_pass.txt
   * - the same command: the top, then the own checks (all pass)
     - re_top
     - signed off (whole run PASS, 30 checks); layout byte-identical to the eighth pass's top
     - +30.5
     - 0
     - +4.4 (FF)
     -
     - 0 from the router, 0 in sign-off's check, deck clean
     - 5,202
     - ninth_pass.rst, signoff_re_top_ninth_pass.txt, own_checks_ninth_pass.txt, flat_timing_ninth_pass.txt
   * - make signoff THREADS=14 with stage keys, clean clone of commit 43d53e7, empty build folder: the lane, views with the derates folded in; stopped in the top's placement and resumed from a fresh clone
     - re_lane
     - ECO stage and views; netlist and DEF byte-identical to release 1.0's lane; sign-off not finished
     - +26.3
     - 0
     - +9.6 (FF)
     -
     - 0 from the router
     -
     - tenth_pass.rst, eco_tenth_pass.txt
   * - make release THREADS=14 with stage keys, the lane from an empty build folder (clean clone of b7c7dc5, then clones of 4eec30c): lane's recording and release runs; the top on views at the top's clock edge to its ECO stage's first round, then stopped when the views changed again
     - re_lane
     - sign-off: SIGNOFF PASS in the recording run (28 checks) and the release run (29); netlist and DEF byte-identical to release 1.0's lane
     - +26.3
     - 0
     - +9.6 (FF)
     -
     - 0 from the router, deck clean
     - 8,118
     - eleventh_pass.rst, eco_eleventh_pass.txt, signoff_re_lane_eleventh_pass.txt
   * - the same build's top (lane views at the top's clock edge, scalar check arcs)
     - re_top
     - ECO stage, first round (stopped); boundary comparison before it
     - +3.7 at global route, +10.1 routed
     - 0
     - -6.9 (before the ECO)
     - 0
     - 0 from the router
     -
     - eleventh_pass.rst, eco_eleventh_pass.txt, boundary_eleventh_pass.txt
   * - make signoff THREADS=14 SIGNOFF_RECORD=1 (clean clones of 24b4718, then cc166e4) on the twelfth pass's build folder: the lane from its ECO stage, with clock splits and a second hold round
     - re_lane
     - sign-off: SIGNOFF PASS in the recording run (28 checks)
     - +22.3
     - 0
     - +9.2 (FF)
     - 0
     - 0 from the router, deck clean
     - 8,219
     - thirteenth_pass.rst, eco_thirteenth_pass.txt, signoff_re_lane_thirteenth_pass.txt
   * - make signoff THREADS=14 SIGNOFF_RECORD=1 (clean clone of 918a3cb) on the same build folder: the lane's sign-off again on the same layout
     - re_lane
     - sign-off: SIGNOFF PASS in the recording run (28 checks), the same figures
     - +22.3
     - 0
     - +9.2 (FF)
     - 0
     - 0 from the router, deck clean
     - 8,219
     - fourteenth_pass.rst, signoff_re_lane_fourteenth_pass.txt
   * - the same command's top, on the thirteenth pass's lane views, from detailed routing
     - re_top
     - ECO stage, second round's detailed routing (ended there, after DRT-1231 and a restart)
     - +13.5 before the ECO, +3.7 after the first round's reroute
     - 0
     - -4.8 (+8.1 after the second round's repair, wire-load models)
     - 0
     - 0 from the router
     -
     - fourteenth_pass.rst, eco_fourteenth_pass.txt, top_build_fourteenth_pass.txt
   * - make signoff THREADS=14 SIGNOFF_RECORD=1 (clean clone of 3bfba2c) on the same build folder: the top's ECO stage (the second round's first routing attempt named ahead, fifteenth_pass.rst) and sign-off
     - re_top
     - sign-off: SIGNOFF FAIL in the recording run (27 passed; crossings and electrical failed)
     - +25.3
     - 0
     - +5.4 (FF)
     - 0
     - 0 from the router, deck clean
     - 5,189
     - fifteenth_pass.rst, eco_fifteenth_pass.txt, signoff_re_top_fifteenth_pass.txt, top_build_fifteenth_pass.txt, probe_fifteenth_pass.txt
   * - make lane-gds THREADS=14 (clean clone of 5204d24) and make signoff THREADS=14 SIGNOFF_RECORD=1 (clean clone of 8faa779), on an empty build folder: the lane's ECO stages and sign-off
     - re_lane
     - sign-off: SIGNOFF FAIL in the recording run (27 passed; rtl failed)
     - +14.3
     - 0
     - +9.4 (FF)
     - 0
     - 0 from the router, deck clean
     - 8,132
     - sixteenth_pass.rst, lane_build_sixteenth_pass.txt, signoff_re_lane_sixteenth_pass.txt, probe_sixteenth_pass.txt, eco_selftest_sixteenth_pass.txt
   * - sign-off's rtl check on synthesised lanes and one top (six runs, the last two with the head's settings)
     - re_lane, re_top
     - synthesis: rtl passes with the head's settings at both levels
     -
     -
     -
     -
     -
     -
     - rtl_check_sixteenth_pass.txt, synth_sixteenth_pass.txt
   * - make signoff THREADS=14 SIGNOFF_RECORD=1 (clean clone of cb416da) on an empty build folder
     - re_lane
     - finish stage recorded (routed clean, 52.9% placed); the ECO's first round running when the pass ended
     -
     -
     -
     -
     -
     -
     - sixteenth_pass.rst
   * - the lane's lfin_drop without its reset (tests/cases/mutants/lfin_drop_no_reset.diff) against the bench of both levels and make reset-x, with and without the diff (clean clones of 0bec084); .ci/run on a clean clone of 0bec084
     - re_top, re_lane
     - bench: rst_main fails at both levels and reset-x fails with the diff, both pass without it; CI passed in 20 min 13 s, top mutants 27 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     - mutant_lfin_drop_reset.txt, ci_seventeenth_pass.txt
   * - make signoff THREADS=14 SIGNOFF_RECORD=1 (clean clone of ba3d353) on an empty build folder
     - re_lane
     - the ECO's first round recorded (e6495fcbda91), stopped in the second round's routing; three routing attempts, two stopped on DRT-1231
     - +30.1
     -
     - +9.9
     - 0 at global route
     - 0 after detailed routing
     -
     - eighteenth_pass.rst, lane_build_eighteenth_pass.txt
   * - trial top on the routed lane's views before its ECO (clean clone of 2755f34, THREADS=1)
     - re_top
     - global route
     - -42.5 (u_lane2/scan_in[0], read again after repair)
     -
     -
     - 0
     -
     - 80,394 placed
     - top_trial_eighteenth_pass.txt
   * - [[retimed]] registers traced in the flow's synthesis log (make lane-synth, ba3d353), make retimed-proofs
     - re_lane
     - synthesis; proofs pass, both bad inputs fail
     -
     -
     -
     -
     -
     -
     - retimed_registers.txt

Layout pictures: re_lane_place.png and re_top_place.png (after detailed
placement, written by ``make pictures``), re_lane_final.png and
re_top_final.png (the final layouts, ``make pictures-final``);
re_lane_final_sixteenth_pass.png is the sixteenth pass's first lane after its ECO stages (not signed off), written by flow/scripts/picture_dump.tcl and flow/scripts/picture.py from its 6_final.odb; re_lane_final_thirteenth_pass.png the thirteenth pass's signed-off lane,
written by the same rule, and re_top_final_fifteenth_pass.png the fifteenth
pass's top after its ECO stage (not signed off), written by
flow/scripts/picture_dump.tcl and flow/scripts/picture.py from its 6_final.odb.
re_lane_final.png is the signed-off lane of the clean-clone build
(seventh pass) and re_top_final.png the signed-off top of the eighth pass, and
re_top_grt_third_pass.png is trial re_top6 at global route (third pass).
re_top_place_eighteenth_pass.png is the eighteenth pass's trial top after detailed placement, on the lane's
routed views before its ECO, written by flow/scripts/picture_dump.tcl and flow/scripts/picture.py from its
3_place.odb. re_top_place_second_pass.png is the top's placement with the flow of commit
c67a348 (the whole sensor column and the rows under the notch blocked),
written by flow/scripts/picture_dump.tcl and flow/scripts/picture.py from
that trial's 3_place.odb.
