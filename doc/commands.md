# Commands

The project's make targets, what each does, and the bad inputs that it or its self-test was seen
to fail on.

| Command | What it does | Bad input seen to fail |
|---|---|---|
| `make ci` | the continuous-integration checks (called by `.ci/run`): model checks, four-state reset, the [[retimed]] proofs, bench, coverage and mutants, the lane's flow through global placement, early sign-off of both levels | |
| `make model-check` | model hand checks; generated tables and vectors must equal fresh ones | |
| `make bench` | the bench on the RTL through sign-off; its run `commit` checks the commit latency at every lane, u_lane3 included | `+commit_cycles=7` |
| `make reset-x` | four-state reset simulation of re_top in Icarus: no control output unknown, and CTRL, FIN_DROPS, MB_COUNT[0..3] and TSENS_CTRL read 0 with no unknown bit | the bench with `+skip_main_reset`; tests/cases/mutants/lfin_drop_no_reset.diff (FIN_DROPS reads unknown) |
| `make retimed-proofs` | induction proofs in Yosys for the cost unit's registers under the lane's [[retimed]] entries: the step best's key equals best_ref, best_lst and best_sub_type, and the bits only ever loaded with one value keep it; each false claim among the cases must fail | a false claim under a true claim's name, a true claim under a false claim's name (runs/retimed_registers.txt) |
| `make lane-place`, `make top-place` | the flow of each level through detailed placement | |
| `make lane-gds`, `make lane-views`, `make top-gds` | each level to GDS; the lane's timing views, one tool run a corner, with the derates folded in, the clock at the top's edge and every check arc a table over the data input's edge, each replaced only when its content changed | unset or missing clock edge, a failed edge probe, one input edge or edges out of order (runs/view_edge_eleventh_pass.txt) |
| `make lane-do STAGES=...`, `make top-do STAGES=...` | rerun stages from their saved inputs (LANE_WORK, TOP_WORK: another build folder) | |
| `make check` | floorplan and scan targets on the placed databases | tests/cases/own_scan_end_bad_top.tcl: a chain that ends on the first stage of the sensor alarm's synchroniser |
| `make lane-eco-stage`, `make top-eco-stage` | the ECO stage on a finished level, always from the routed level that the flow made (kept as 5_route_eco_base.odb): repair with the final extraction, route again in router runs of their own, finish again. It is two stages of the build, the first round and then the rest, which starts again from the first round's result (results/eco_first). The top runs three rounds: slow clock nets split and slew and setup repaired, with every net routed again from the guides; repeater chains (a BUFx12f in front of any stretch over 60 um, where no cell may stand), slew and hold on that routing's extraction, routed incrementally; threshold-voltage swaps alone (`make top-eco-final`: faster drivers of slow nets and clock nets, slower flops launching any endpoint under 2 ps of hold). The lane runs three rounds too: slow clock nets split and slew, setup and hold repaired, with the changed nets and those beside moved cells routed again; hold on that routing's extraction, routed incrementally; threshold-voltage swaps alone (`make lane-eco-final`: faster drivers of clock nets, slower flops launching any endpoint under 2 ps of hold, faster cells on paths under 5 ps of setup). Table in reports/.../eco.rpt | |
| `make eco-selftest` | dry runs of the repeaters step on a copy of the routed lane; the chains must run from the driver to the loads (FLW-0998), and some stretches must cross the SRAM columns on the crossing cell (FLW-1061) | chains inserted from the load end (runs/eco_top_seventh_pass.txt) |
| `make top-abstract` | the top's routed database takes the lane's shipped abstract when only its obstructions differ, and stops on a change of size or pins | `make top-abstract-selftest` moves one pin |
| `make signoff` | both levels from the committed files to GDS with the ECO stages, the sign-off command on each (the lane's beside the top's build), then `make own-checks`; every stage is kept while the content of its inputs is unchanged, so the same command resumes where it stopped. `SIGNOFF_RECORD=1` makes each level's run a recording run (`--record`, runs/signoff.csv) | `make stage-keys-selftest` (eight broken copies of flow/stages.py, tests/cases/stage_keys) |
| `make stage-status` | which stages the next `make signoff` keeps and which it redoes, and why | |
| `make release` | from a clean tree, `make signoff` with two whole sign-off runs of each level, the first with `--record` (runs/signoff.csv), the second with `--release`; then `make handoff` and `make view-budget` | a changed file (flow/tree_state.sh, in the stage-keys self-test) |
| `make scan-shift` | scan shift through every chain of the final netlists | `make scan-shift-selftest`: a cut chain and a held SE |
| `make flat-timing` | flat timing of the subsystem, func and shift at SS and FF, with the proof of the functional mode's scan-input exception | `make flat-timing-selftest`: a missing and a truncated SPEF, the lane's module renamed, scan_en released in func, a scan input into a D pin (tests/cases/flat_timing, runs/flat_timing_selftest.txt) |
| `make check-final` | lane placement utilisation (on the placed lane, the routed figure beside it), SLVT share, channels, sensor halo | tests/cases/own_final_bad_top.tcl; for the utilisation, the lane's database after the tree (4_cts.odb, 57.8%) |
| `make clock-report` | clock insertion delay and skew per level | tests/cases/own_clock_bad.tcl |
| `make sensor-ir` | drop at the sensor's supply pins | tests/cases/own_sensor_ir/bad |
| `make clock-nets`, `make lane-pin-clock` | the top's slowest clock nets at SS (CLOCK_STAGE=4_cts for the tree stage); the clock at each lane pin at SS and FF | |
| `make boundary-timing` | the top's own timing at every lane pin against the lanes' views, set against flat timing's: setup at SS and hold at FF within 2 ps in func and shift | `make boundary-timing-selftest`: a pin 3 ps off, a pin missing, a scan output that keeps the other session's port reference (tests/cases/boundary) |
| `make view-budget` | each level's hand-off views under the specification's port budgets against the level's own timing, each port group within 2 ps (setup at SS, hold at FF); after `make handoff` | `make view-budget-selftest`: a check arc moved by 5 ps, a missing view, the own results cut short (tests/cases/view_budget) |
| `make fold-view-selftest` | the derate and input-edge fold of the timing views on its own inputs | an arc without a row, a row without an arc, no number, a loosened check, a delay arc against its corner; an edge table with a missing row, a short row, a row naming no arc (tests/cases/view_fold) |
| `make handoff` | the hand-off views of both levels and the sensor into build/handoff, with MANIFEST.csv | |
| `make pictures`, `make pictures-final` | layout pictures for runs/ | |
