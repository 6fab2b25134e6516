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

![re_top after its ECO stage, eighth pass](runs/re_top_final.png)

**Status: both levels are signed off, and every own check passes, from
one command.** `make signoff THREADS=14` ran as one command in a clean
clone of commit 6057764 with an empty build folder (4 h 17 min, exit
status 0; runs/ninth_pass.rst). Its lane sign-off run says SIGNOFF PASS
with 29 checks (setup +26.3 ps, hold +9.6 ps;
runs/signoff_re_lane_ninth_pass.txt), its top sign-off run SIGNOFF PASS
with 30 checks (setup +30.5 ps, hold +4.4 ps at FF, worst clock pin
46.0 ps at TT; runs/signoff_re_top_ninth_pass.txt), and its own checks
all pass (runs/own_checks_ninth_pass.txt), flat timing among them
(boundary hold +4.3 ps at FF; runs/flat_timing_ninth_pass.txt). That
build's final netlists, DEFs and lane views are byte-identical to the
layouts signed off before: the lane of the seventh pass's clean-clone
build and the top of the eighth pass (runs/eco_ninth_pass.txt), whose
release runs say SIGNOFF PASS (runs/signoff_re_lane_release_seventh_pass.txt,
runs/signoff_re_top_release_eighth_pass.txt). The top's ECO stage builds repeater chains on
the slow nets, splits a slow clock net where its longer part is shortest,
repairs hold, routes the whole top again, and then swaps threshold
voltages on the final extraction: slower on the flops that launch lane
inputs short of 15 ps of hold or any endpoint short of 2 ps, faster on
the drivers of slow nets. `signoff/pending` is empty.
Open: the lane's timing views carry no on-chip-variation derates, so the
top reads the lane inputs' hold 10.6 to 11.6 ps better than flat timing
does; the top keeps a 15 ps margin there, and folding the measured derates
into the view was shown to close the gap on the present layout
(runs/diagnostics_ninth_pass.txt, sections 1 and 4) but is not built.
`runs/ninth_pass.rst` and the earlier records tell the history, and
`runs/README.rst` has the run table. The figures below name their runs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS, routed and extracted | 1.111 ns, 35 ps uncertainty, 5% derates | lane +26.3 ps (pass); top +30.5 ps (pass) | lane whole run of the seventh pass (runs/signoff_re_lane_seventh_pass.txt); top whole run of the eighth pass (runs/signoff_re_top_eighth_pass.txt) |
| Hold at FF and SS, routed | met | lane +9.6 ps at FF (pass); top +4.4 ps at FF, +17.5 ps at SS (pass); top hold buffers 2,575 at the tree, 213 at global route, 107 in the ECO stage, and 11 launching flops on a slower threshold voltage in its last round | both whole runs; runs/eco_top_clean_build.txt, runs/eco_top_eighth_pass.txt |
| Clock tree | ASAP7: port registers within 5% of the period of the mean; clock pin slew at most 60 ps at TT | lane: 52.4 ps, port skew 11.4 ps at SS (pass); top: 46.0 ps, port skew 33.4 ps at SS (pass) | both whole runs |
| Electrical | Liberty's and the SDC's slew and capacitance | lane pass; top pass (worst slew 304.3 ps at SS, no capacitance miss) | both whole runs |
| Routing and DRC | no router violation, clean deck | lane clean (deck on 39 windows); top clean (0 router violations, 0 in sign-off's routing check, deck clean on 292 windows) | both whole runs |
| LVS | clean | lane clean; top clean | both whole runs |
| Static IR drop | lane 1%, top 2%, 3% in all | lane 0.37%; top 1.58% (VDD), 1.66% (VSS) at u_lane2 (pass) | both whole runs |
| Drop at the sensor's supply pins | at most 1% | 0.038% (VDD), 0.052% (VSS) | make sensor-ir on the top's whole run (runs/own_checks_eighth_pass.txt) |
| Power, lane workload | report | lane 30.77 mW; top 165.9 mW with four lanes | both whole runs |
| Throughput per lane, B slices with 4 + 4 references | at most 450 cycles per MB | 375 | both whole runs |
| Bench on the RTL | every run passes | top 17 of 17 items, lane 7 of 7 | both whole runs |
| Gate-level bench | every run passes | lane 8 of 8 items; top 24 of 24 | both whole runs |
| Equivalence, RTL against netlist | proved | pass at both levels | both whole runs |
| Crossings, structure | pass | pass at both levels with listed entries | both whole runs |
| Coverage | 90% of lines and branches | top 99.40% / 99.42%, lane 99.24% / 99.29% | both whole runs |
| Mutants, all and control draws | 26 of 30 and 14 of 20 | lane 28 of 30 and 19 of 20 (29 of 30 in the ninth pass's run, where the tool set one mutant aside and drew another); top 26 of 30 and 18 of 20 | both whole runs; the ninth pass's runs; doc/verification.rst |
| Lane size | planned 59,000 cells (from the first synthesis, doc/plan.rst) | 58,544 | lane whole run |
| Lane placement utilisation | 54% | 53.7% placed (57.6% routed, reported beside it) | make check-final, lane part (runs/own_checks_eighth_pass.txt) |
| Plain channels between lanes | at most 12 um | 11.976 and 11.070 um | make check-final (runs/own_checks_eighth_pass.txt) |
| SLVT share | at most 25% of cells | lane 19.4% (routed), top 5.8% | make check-final (runs/own_checks_eighth_pass.txt) |
| Sensor halo | 4 um, no cells, no signal below M5 | pass | make check-final (runs/own_checks_eighth_pass.txt) |
| Scan shift through every chain | every chain shifts | lane 4 of 4 chains, top 20 of 20 chains (the lanes' included), through the lock-up latches | make scan-shift on the final netlists (runs/own_checks_eighth_pass.txt) |
| Four-state reset | no control output unknown | pass | make reset-x (runs/own_checks_eighth_pass.txt) |
| Flat timing, func and shift | met | setup met in both modes at SS and FF (func +14.5 ps at SS, with the proof of the functional mode's scan-input exception); hold inside each lane as alone (+9.7 ps at FF); hold on clk +17.5 ps at SS and +4.3 ps at FF; boundary hold +26.2 ps at SS and +4.3 ps at FF (pass) | make flat-timing on the layouts that sign-off judged (runs/own_checks_eighth_pass.txt, runs/flat_timing_eighth_pass.txt) |

The lane's figures come from the clean-clone build of the seventh pass
(the flow at commit 593c468); the top's from that build's routed top with
its ECO stage run again at commit afb4787 in the eighth pass, judged with
the pending rows of commit 1a93043 (whose one remaining row, flat timing,
is the project's own and does not enter sign-off's verdict; it went in
commit 97828cd once flat timing passed).

The ninth pass's one-command run (`make signoff THREADS=14` from a clean
clone of commit 6057764) gave every figure of this table again on
byte-identical layouts, the lane's mutant draw aside (row above):
runs/signoff_re_lane_ninth_pass.txt, runs/signoff_re_top_ninth_pass.txt,
runs/own_checks_ninth_pass.txt and runs/flat_timing_ninth_pass.txt.

The first plan's sizes were 52,000 ASAP7 cells per lane and 28,000 for the
top, the requirements' 26,000 and 14,000 at about two ASAP7 cells per generic
cell. The planned lane size now follows the first synthesis, 59,000 cells,
with the reason in doc/plan.rst (Size and utilisation); the locked limits keep
52,000, and sign-off's size check passes against them. MVD_ENGINES is 3: two
engines miss 450 cycles on the B case, and the count of engines moves the
lane's size by only 1.4% each (runs/first_synthesis.rst).

## Release 1.0

Release 1.0 is commit 97828cd (tagged `release-1.0`). It hands off both
levels signed off: the lane of the seventh pass's clean-clone build and the
top of the eighth pass. The flow at 97828cd is the flow that made them: the
lane's stages are unchanged since commit 593c468, the top's stages before
its ECO likewise, and the top's ECO stage is that of commit afb4787, which
ran; the later commits change records, documents and comments only, and
signoff/pending is empty. Two make targets changed after the lane was
built: `lane-views` now replaces a view only when its content changed
(written again from the same lane, the views equal those the top was built
on, runs/diagnostics_eighth_pass.txt), and each ECO stage keeps a copy of
the routed level on its first run and starts from it on later ones. The release runs (`signoff run --release`) say
SIGNOFF PASS for the lane with 29 checks
(runs/signoff_re_lane_release_seventh_pass.txt) and SIGNOFF PASS for the
top with 30 checks (runs/signoff_re_top_release_eighth_pass.txt). `make
handoff` wrote the views of both levels and the sensor with their manifest
(runs/handoff_manifest_eighth_pass.txt, 33 files).

`make signoff THREADS=14`, run as one command from a clean clone of
commit 6057764 (the release's flow; its later commits up to then change
records, documents and comments only), rebuilt both levels byte for byte
and signed them off in 4 h 17 min (runs/ninth_pass.rst). Later commits
change eco.tcl (its table reads slack from the paths, and two procs are
one), diagnostic scripts and records; dry runs show that the ECO stage's
decisions are unchanged (runs/diagnostics_ninth_pass.txt, sections 2 and
3), and the one-command run was not repeated at the head.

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
| `scripts/` | own checks: floorplan and scan targets, reset, scan shift, flat timing, final layout, clocks, sensor drop; IR feed points; diagnostics: the global route across the lanes, the lane abstract's margins, the cells in the sensor column, the boundary segments, cell counts, the clock edge at chosen pins, the slowest clock nets, the clock at the lane pins, the derates that the lane's timing views leave out and a copy of the fast view with them folded in, and the top's hold at each lane input against a chosen view |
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
| `make lane-gds`, `make lane-views`, `make top-gds` | each level to GDS; the lane's timing views, one session a corner, each replaced only when its content changed |
| `make lane-do STAGES=...`, `make top-do STAGES=...` | rerun stages from their saved inputs (LANE_WORK, TOP_WORK: another build folder) |
| `make check` | floorplan and scan targets on the placed databases |
| `make lane-eco-stage`, `make top-eco-stage` | the ECO stage on a finished level, always from the routed level that the flow made (kept as 5_route_eco_base.odb): repair with the final extraction (at the top: repeater chains on slow nets, slow clock nets split where the longer part is shortest), route again in sessions of their own (the top: every net, from the guides), finish again; at the top a last round, `make top-eco-final`, of threshold-voltage swaps alone on the new extraction (faster drivers of slow nets and clock nets, slower flops launching lane inputs under 15 ps of hold or any endpoint under 2 ps); table in reports/.../eco.rpt |
| `make top-abstract` | the top's routed database takes the lane's shipped abstract when only its obstructions differ, and stops on a change of size or pins (`make top-abstract-selftest` moves one pin and expects the stop) |
| `make clock-nets`, `make lane-pin-clock` | the top's slowest clock nets at SS (CLOCK_STAGE=4_cts for the tree stage); the clock at each lane pin at SS and FF |
| `make handoff` | the hand-off views of both levels and the sensor into build/handoff, with MANIFEST.csv |
| `make signoff` | both levels from the committed files to GDS with the ECO stage, the sign-off command on each, then the own checks |
| `make pictures`, `make pictures-final` | layout pictures for runs/ |
