# Aktobe-RE

Aktobe-RE is the H.264 CABAC inter-mode rate estimator of a transcoding
subsystem. For every macroblock the motion search sends its best vector and
SAD for each of the 41 partitions and each reference; each of four lanes
forms the standard motion vector predictor again, prices the true mvds with
fractional CABAC bits from its live context states, and returns J = D + λR
for the 16x16, 16x8, 8x16 and 8x8 shapes. The final decision comes back and
the lane commits its states and neighbour data. The design is four hardened
lane partitions (`re_lane`) and a top (`re_top`) with 32 SRAMs and a thermal
sensor macro, in ASAP7 at 900 MHz.

![re_top after its ECO stage, seventh pass](runs/re_top_final.png)

**Status: the lane is signed off; the top is not: one sign-off item and one own check stay open.**
Both levels were built from a clean clone of the repository with the build
steps of `make signoff` at 14 threads (runs/seventh_pass.rst). The lane's
whole sign-off run says SIGNOFF PASS with 28 checks, and its release run
SIGNOFF PASS with 29 (runs/signoff_re_lane_seventh_pass.txt,
runs/signoff_re_lane_release_seventh_pass.txt); its stages up to fill
repeat the fourth pass's lane checksum for checksum. The top's whole
sign-off run says SIGNOFF OPEN: 28 checks pass, slack (setup +29.8 ps,
hold +6.5 ps), electrical (no slew or capacitance pin), DRC, routing, LVS,
IR, the gate-level bench, equivalence and mutants among them, and the
clocks check stays open on one clock pin of 7,713, u_tsens_if.enable_q at
60.158 ps against 60 ps at TT (runs/signoff_re_top_seventh_pass.txt). The
ECO stage that got it there builds repeater chains on the slow nets,
repairs hold, routes the whole top again, and then swaps threshold voltages
on the final extraction (runs/eco_top_clean_build.txt). The open pin is the
far end of a clock wire that the ECO's split left long; no threshold-voltage
swap reaches 60 ps there, and the fix, a split that gives a far sink a
driver of its own, needs another reroute of the top and has not been run.
Flat timing of the same layouts meets setup in both modes and every hold
but 8 boundary endpoints at FF, which miss by up to 2.4 ps from u_fin to
u_lane2's lfin_data pins, paths that the top's own timing reads as met
against the lane's fast view (runs/flat_timing_seventh_pass.txt).
`signoff/pending` lists both open items with their figures and causes.
`runs/seventh_pass.rst` and the earlier records tell the history, and
`runs/README.rst` has the run table. The figures below name their runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS, routed and extracted | 1.111 ns, 35 ps uncertainty, 5% derates | lane +26.3 ps (pass); top +29.8 ps (pass) | lane whole run (runs/signoff_re_lane_seventh_pass.txt); top whole run (runs/signoff_re_top_seventh_pass.txt), both of the seventh pass |
| Hold at FF and SS, routed | met | lane +9.6 ps at FF (pass); top +6.5 ps at FF, +18.5 ps at SS (pass); top hold buffers 2,575 at the tree, 213 at global route, 107 in the ECO stage | both whole runs; runs/eco_top_clean_build.txt |
| Clock tree | ASAP7: port registers within 5% of the period of the mean; clock pin slew at most 60 ps at TT | lane: 52.4 ps, port skew 11.4 ps at SS (pass); top: port skew 33.1 ps at SS (pass), 1 of 7,713 clock pins over, 60.158 ps (open) | both whole runs |
| Electrical | Liberty's and the SDC's slew and capacitance | lane pass; top pass (worst slew 309.2 ps at SS, no capacitance miss) | both whole runs |
| Routing and DRC | no router violation, clean deck | lane clean (deck on 39 windows); top clean (0 router violations, 0 in sign-off's routing check, deck clean on 292 windows) | both whole runs |
| LVS | clean | lane clean; top clean | both whole runs |
| Static IR drop | lane 1%, top 2%, 3% in all | lane 0.37%; top 1.58% (VDD), 1.66% (VSS) at u_lane2 (pass) | both whole runs |
| Drop at the sensor's supply pins | at most 1% | 0.038% (VDD), 0.052% (VSS) | make sensor-ir on the top's whole run (runs/own_checks_seventh_pass.txt) |
| Power, lane workload | report | lane 30.77 mW; top 165.9 mW with four lanes | both whole runs |
| Throughput per lane, B slices with 4 + 4 references | at most 450 cycles per MB | 375 | both whole runs |
| Bench on the RTL | every run passes | top 17 of 17 items, lane 7 of 7 | both whole runs |
| Gate-level bench | every run passes | lane 8 of 8 items; top 24 of 24 | both whole runs |
| Equivalence, RTL against netlist | proved | pass at both levels | both whole runs |
| Crossings, structure | pass | pass at both levels with listed entries | both whole runs |
| Coverage | 90% of lines and branches | top 99.40% / 99.42%, lane 99.24% / 99.29% | both whole runs |
| Mutants, all and control draws | 26 of 30 and 14 of 20 | lane 28 of 30 and 19 of 20; top 26 of 30 and 18 of 20 | both whole runs; doc/verification.rst |
| Lane size | planned 59,000 cells (from the first synthesis, doc/plan.rst) | 58,544 | lane whole run |
| Lane placement utilisation | 54% | 53.7% placed (57.6% routed, reported beside it) | make check-final, lane part (runs/own_checks_seventh_pass.txt) |
| Plain channels between lanes | at most 12 um | 11.976 and 11.070 um | make check-final (runs/own_checks_seventh_pass.txt) |
| SLVT share | at most 25% of cells | lane 19.4% (routed), top 5.8% | make check-final (runs/own_checks_seventh_pass.txt) |
| Sensor halo | 4 um, no cells, no signal below M5 | pass | make check-final (runs/own_checks_seventh_pass.txt) |
| Scan shift through every chain | every chain shifts | lane 4 of 4 chains, top 20 of 20 chains (the lanes' included), through the lock-up latches | make scan-shift on the final netlists (runs/own_checks_seventh_pass.txt) |
| Four-state reset | no control output unknown | pass | make reset-x (runs/own_checks_seventh_pass.txt) |
| Flat timing, func and shift | met | setup met in both modes at SS and FF (func +15.0 ps at SS, with the proof of the functional mode's scan-input exception); hold inside each lane as alone (+9.7 ps at FF); the top's own hold +18.5 ps at SS; boundary hold +25.8 ps at SS and -2.4 ps at FF on 8 endpoints, u_fin to u_lane2's lfin_data (open) | make flat-timing on the layouts that sign-off judged (runs/own_checks_seventh_pass.txt, runs/flat_timing_seventh_pass.txt) |

All figures in this table come from the clean-clone build of the seventh
pass: the flow at commit 593c468 with the top's last ECO round of commit
f46b100, judged with the pending rows of commit 57b6f7f.

The first plan's sizes were 52,000 ASAP7 cells per lane and 28,000 for the
top, the requirements' 26,000 and 14,000 at about two ASAP7 cells per generic
cell. The planned lane size now follows the first synthesis, 59,000 cells,
with the reason in doc/plan.rst (Size and utilisation); the locked limits keep
52,000, and sign-off's size check passes against them. MVD_ENGINES is 3: two
engines miss 450 cycles on the B case, and the count of engines moves the
lane's size by only 1.4% each (runs/first_synthesis.rst).

## Release 1.0

Release 1.0 is the commit that carries this README. It hands off the lane,
signed off, and the top from its best routed database, the clean-clone
build of the seventh pass, which is not signed off: one clock pin stays
open (signoff/pending). `make signoff` at this commit runs the same build
steps as that build: the flow of every stage is unchanged since it, and the
top's ECO stage now calls its last round itself (make top-eco-final), which
the build ran as a step of its own after the first round. `make signoff`
has not been run as one command from a clean checkout; its steps were run
from a clean clone, in its order, except that the lane's sign-off run went
beside the top's build, which reads none of its output
(runs/seventh_pass.rst). The release runs (`signoff run --release`) say
SIGNOFF PASS for the lane with 29 checks
(runs/signoff_re_lane_release_seventh_pass.txt) and SIGNOFF FAIL with 29 checks passing and clocks failing, since the release bars allow no open item, for the top
(runs/signoff_re_top_release_seventh_pass.txt). The CI run on a clean clone
is recorded in runs/ci_seventh_pass.txt. `make handoff` writes the views of
both levels and the sensor with their manifest
(runs/handoff_manifest_seventh_pass.txt).

## RTL freeze

The RTL is frozen at commit c74629b (doc/plan.rst, RTL freeze). An RTL change
now needs a reason from a report, a review finding or a failing test. The
outline is derived from the lane at 54% utilisation and the L rules in
doc/floorplan.rst: a lane of 158.76 x 110.16 um and an L of 530.28 x 265.14 um
with a 212.11 x 119.34 um notch.

## Own checks

These checks measure what the sign-off command does not. Each fails on a bad
input, and the case is named with it.

| Check | Command | Bad input seen to fail |
|---|---|---|
| four-state reset simulation | `make reset-x` | the bench with `+skip_main_reset` |
| scan shift through every chain of the final netlists | `make scan-shift` | `make scan-shift-selftest`: a cut chain and a held SE |
| flat timing of the subsystem, func and shift at SS and FF, with the proof of the functional mode's scan-input exception | `make flat-timing` | `make flat-timing-selftest`: a missing and a truncated SPEF, the lane's module renamed, scan_en released in func, a scan input into a D pin (tests/cases/flat_timing; runs/flat_timing_selftest.txt) |
| lane placement utilisation (54%, on the placed lane; the routed figure beside it), SLVT share, channels, sensor halo | `make check-final` | tests/cases/own_final_bad_top.tcl; for the placement utilisation, the lane's database after the tree (4_cts.odb, 57.8%) |
| clock insertion delay and skew per level | `make clock-report` | tests/cases/own_clock_bad.tcl |
| drop at the sensor's supply pins | `make sensor-ir` | tests/cases/own_sensor_ir/bad |
| commit latency at every lane, u_lane3 included | bench run `commit` | `+commit_cycles=7` |
| the ECO stage's repeater chains run from the driver through each repeater to the loads (FLW-0998) | `make eco-selftest` (dry runs on a copy of the routed lane) | the chains inserted from the load end (runs/eco_top_seventh_pass.txt) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and the four-state reset bench |
| `model/` | Python reference model, table and vector generators |
| `tests/cases/` | bench vectors written by `model/gen_vectors.py` |
| `views/` | thermal sensor LEF, Liberty (SS, TT, FF) and model; SRAM models |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | ORFS configurations and hook scripts |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `scripts/` | own checks: floorplan and scan targets, reset, scan shift, flat timing, final layout, clocks, sensor drop; IR feed points; diagnostics: the global route across the lanes, the lane abstract's margins, the cells in the sensor column, the boundary segments, cell counts, the clock edge at chosen pins, the slowest clock nets and the clock at the lane pins |
| `doc/` | plan, interface, function, floorplan, partition budgets, integration notes, sensor views, review, verification |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus
Verilog 13, KLayout and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks (called by `.ci/run`) |
| `make model-check` | model hand checks; generated tables and vectors must equal fresh ones |
| `make bench` | the bench on the RTL through sign-off |
| `make reset-x` | four-state reset simulation of re_top in Icarus |
| `make lane-place`, `make top-place` | the flow of each level through detailed placement |
| `make lane-gds`, `make lane-views`, `make top-gds` | each level to GDS; the lane's timing views, one session a corner |
| `make lane-do STAGES=...`, `make top-do STAGES=...` | rerun stages from their saved inputs (LANE_WORK, TOP_WORK: another build folder) |
| `make check` | floorplan and scan targets on the placed databases |
| `make lane-eco-stage`, `make top-eco-stage` | the ECO stage on a finished level: repair with the final extraction (at the top: repeater chains on slow nets, slow clock nets split), route again in sessions of their own (the top: every net, from the guides), finish again; at the top a last round, `make top-eco-final`, of threshold-voltage swaps alone on the new extraction; table in reports/.../eco.rpt |
| `make top-abstract` | the top's routed database takes the lane's shipped abstract when only its obstructions differ, and stops on a change of size or pins (`make top-abstract-selftest` moves one pin and expects the stop) |
| `make clock-nets`, `make lane-pin-clock` | the top's slowest clock nets at SS (CLOCK_STAGE=4_cts for the tree stage); the clock at each lane pin at SS and FF |
| `make handoff` | the hand-off views of both levels and the sensor into build/handoff, with MANIFEST.csv |
| `make signoff` | both levels from the committed files to GDS with the ECO stage, the sign-off command on each, then the own checks |
| `make pictures`, `make pictures-final` | layout pictures for runs/ |
