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
size; clock tree, routing, GDS and the sign-off runs of every layout, timing
and deck check are still open (signoff/pending lists each one).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock, setup at SS | 1.111 ns, 35 ps uncertainty | FIGURES_PLACE | placement, RUN_PLACE |
| Throughput per lane (B, 4 + 4 refs) | at most 450 cycles per MB | FIGURE_BENCH | sign-off bench, RUN_BENCH |
| Bench on the RTL | every run passes | 15 of 15 items | sign-off bench, RUN_BENCH |
| Mutants (all / control) | 85% / 70% | FIGURE_MUTANTS | sign-off mutants, RUN_MUT |
| Lane size | planned 52,000 cells | FIGURE_LANE_CELLS | synthesis, RUN_SYNTH |
| Top size | planned 28,000 cells | FIGURE_TOP_CELLS | synthesis, RUN_SYNTH |
| Lane utilisation | 54% | FIGURE_UTIL | placement, RUN_PLACE |
| Channels between lanes | at most 12 um | 12 um and 11 um | floorplan (doc/floorplan.rst) |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | flow settings |
| Hold at FF, IR drop, sensor pin drop, DRC, LVS | see signoff/pending | not run yet | |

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
