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

![re_top after detailed placement](runs/re_top_place.png)

**Status: not signed off.** Both levels are synthesised and placed at full
size from the committed files; clock trees, routing, GDS and the whole
sign-off runs are the next work, and `signoff/pending` lists every open item.
The figures below come from commit 3721fef (RTL of commit c74629b), from the
runs named in the last column; `runs/README.rst` has the run table.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS after placement | 1.111 ns, 35 ps uncertainty, 5% derates | lane +104 ps, top +106 ps worst slack (ideal clocks) | runs/first_placement.rst |
| Hold at FF, clock tree, routed timing | met at SS and FF | first lane tree: setup -179 ps after 8,962 hold buffers on scan paths; not met | runs/lane_cts_trial.rst |
| Throughput per lane, B slices with 4 + 4 references | at most 450 cycles per MB | 375 | sign-off bench, top, commit c74629b |
| Bench on the RTL | every run passes | 16 of 16 items | sign-off bench, top, commit c74629b |
| Mutants, all and control draws | 85% and 70% | 26 of 30 (87%), 18 of 20 (90%) | sign-off mutants, top, commit c74629b |
| Early sign-off (lock, placement, sdc, constrained, exceptions) | pass | pass at both levels | runs on the placed databases, commit 3721fef |
| Lane size | planned 52,000 cells | 58,841 (13% over) | runs/first_synthesis.rst |
| Top size | planned 28,000 cells | 21,893 | runs/first_synthesis.rst |
| Lane utilisation | 54% | 53.7% | make check, runs/first_placement.rst |
| Plain channels between lanes | at most 12 um | 11.98 and 11.07 um | make check |
| SLVT share | at most 25% of cells | lane 19.0%, top 4.8% | make check |
| Sensor halo | 4 um, no cells, no signal below M5 | no instance within 4 um; M1 to M4 blocked | make check |
| Four-state reset | no control output unknown | pass | scripts/reset_x.sh |
| Static IR drop, sensor pin drop, DRC, LVS | 3% (1% lane, 2% top), 1% | not run yet | |

The specification's planned sizes are in ASAP7 cells: 52,000 per lane and
28,000 for the top, the requirements' 26,000 and 14,000 at about two ASAP7
cells per generic cell. MVD_ENGINES is 3: two engines miss 450 cycles on the
B case, and the count of engines moves the lane's size by only 1.4% each
(runs/first_synthesis.rst).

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
| `scripts/` | own checks: floorplan and scan targets, reset simulation |
| `doc/` | plan, interface, function, floorplan, partition budgets, review, verification |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration checks (called by `.ci/run`) |
| `make model-check` | model hand checks; generated tables and vectors must equal fresh ones |
| `make bench` | the bench on the RTL through sign-off |
| `make reset-x` | four-state reset simulation of re_top in Icarus |
| `make lane-place`, `make top-place` | the flow of each level through detailed placement |
| `make check` | floorplan and scan targets on the placed databases |
