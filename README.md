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

![re_top after routing](runs/re_top_final.png)

**Status: not signed off.** Both levels have been taken once from the frozen
RTL (commit c74629b) through clock trees, routing and GDS, and the sign-off
command has been run on each; `signoff/pending` lists every open item with its
figure and cause. The pass is not clean: detailed routing was stopped after
two iterations in the lane and one at the top to reach GDS, and the top's
clock tree misses its skew targets because its branches detour round the
lanes. The lane's whole run fails only on routing, DRC, LVS and the missing
record; the top's whole run was still in DRC when the pass was recorded. The figures below come from the runs named in
the last column, on the flow of commit a37faaa (the top read the lane's views from
an earlier clock-tree run of the lane); `runs/first_full_pass.rst`
records the pass and `runs/README.rst` has the run table.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS, routed and extracted | 1.111 ns, 35 ps uncertainty, 5% derates | lane +20.2 ps; top -634 ps (40 endpoints) | sign-off runs, runs/first_full_pass.rst |
| Hold at FF and SS, routed | met | lane +0.5 ps at FF; top -257 ps (156 endpoints at FF, mostly scan paths) | sign-off runs |
| Clock tree | ASAP7: port registers within 5% of the period of the mean | lane skew 53 ps, port skew 17 ps, latency 319 ps (pass); top port skew 101 ps (fail) | sign-off runs, make clock-report |
| Routing and DRC | no router violation, clean deck | lane 2,822 router violations after two iterations, 29 deck markers; top 11,267 after one | sign-off runs |
| LVS | clean | lane 134 shorts, top 542 shorts (unfinished routing) | sign-off runs |
| Static IR drop | lane 1%, top 2%, 3% in all | lane 0.37%, top 1.32% (VDD) | sign-off runs |
| Drop at the sensor's supply pins | at most 1% | 0.085% (VDD), 0.093% (VSS) | make sensor-ir on the top's run |
| Power, lane workload | report | 30.95 mW (19.5 mW in the SRAMs) | lane sign-off run |
| Throughput per lane, B slices with 4 + 4 references | at most 450 cycles per MB | 375 | sign-off bench |
| Bench on the RTL | every run passes | top 17 of 17 items, lane 7 of 7 | sign-off runs |
| Gate-level bench | every run passes | lane 8 of 8 items; top stops on a lane RTL assertion from a random power-up state | sign-off runs |
| Equivalence, RTL against netlist | proved | pass at both levels | sign-off runs |
| Crossings, structure | pass | pass at both levels with listed entries | sign-off runs |
| Coverage | 90% of lines and branches | top 99.4% / 99.4%, lane 99.2% / 99.3% | sign-off runs |
| Mutants, all and control draws | 26 of 30 and 14 of 20 | top 26 of 30 and 18 of 20 (mutants run on the bench with the commit run); lane 27 of 30 and 18 of 20 | sign-off runs |
| Lane size | planned 52,000 cells | 58,835 (13% over) | lane sign-off run |
| Lane utilisation | 54% | 59.7% routed (53.7% placed) | make check-final, make check |
| Plain channels between lanes | at most 12 um | 11.976 and 11.070 um | make check-final |
| SLVT share | at most 25% of cells | lane 17.7%, top 4.1% | make check-final |
| Sensor halo | 4 um, no cells, no signal below M5 | pass | make check-final |
| Scan shift through every chain | every chain shifts | 24 of 24 chains, every scan flop on a chain | make scan-shift |
| Four-state reset | no control output unknown | pass | make reset-x |
| Flat timing, func | met | SS setup -634 ps, hold -229 ps; FF hold -257 ps (1,223 endpoints); hold inside the lanes down to -18 ps at SS and -24 ps at FF, against +0.5 ps for the lane alone | make flat-timing, runs/flat_timing_first_pass.txt |

The specification's planned sizes are in ASAP7 cells: 52,000 per lane and
28,000 for the top, the requirements' 26,000 and 14,000 at about two ASAP7
cells per generic cell. MVD_ENGINES is 3: two engines miss 450 cycles on the
B case, and the count of engines moves the lane's size by only 1.4% each
(runs/first_synthesis.rst).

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
| flat timing of the subsystem, func and shift at SS and FF | `make flat-timing` | a missing SPEF, a lane module removed, a truncated SPEF |
| lane utilisation, SLVT share, channels, sensor halo | `make check-final` | tests/cases/own_final_bad_top.tcl |
| clock insertion delay and skew per level | `make clock-report` | tests/cases/own_clock_bad.tcl |
| drop at the sensor's supply pins | `make sensor-ir` | tests/cases/own_sensor_ir/bad |
| commit latency at every lane, u_lane3 included | bench run `commit` | `+commit_cycles=7` |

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
| `scripts/` | own checks: floorplan and scan targets, reset, scan shift, flat timing, final layout, clocks, sensor drop; IR feed points |
| `doc/` | plan, interface, function, floorplan, partition budgets, review, verification |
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
| `make lane-do STAGES=...`, `make top-do STAGES=...` | rerun stages from their saved inputs |
| `make check` | floorplan and scan targets on the placed databases |
| `make signoff` | both levels from the committed files to GDS, the sign-off command on each, then the own checks |
| `make pictures`, `make pictures-final` | layout pictures for runs/ |
