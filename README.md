# Aktobe-RE

Aktobe-RE is the H.264 CABAC inter-mode rate estimator of a transcoding
subsystem. For every macroblock the motion search sends its best vector and
SAD for each of the 41 partitions and each reference. Each of four lanes
forms the standard motion vector predictor again, prices the true mvds with
fractional CABAC bits from its live context states, and returns J = D + λR
for the 16x16, 16x8, 8x16 and 8x8 shapes. The final decision comes back and
the lane commits its states and neighbour data. The design is four hardened
lane partitions (`re_lane`, 158.76 x 110.16 um) in an L-shaped top
(`re_top`, 530.28 x 265.14 um) with 32 SRAMs and a thermal sensor macro, in
ASAP7 at 900 MHz.

![re_top after its ECO stage, eighth pass](runs/re_top_final.png)

**Release 1.0 is commit 97828cd, and both levels are signed off.** The lane
was signed off in the seventh pass and the top in the eighth, and the
release runs (`signoff run --release`) on those layouts say
SIGNOFF PASS. In the ninth pass `make signoff THREADS=14`, run as one command
from a clean clone of commit 6057764, rebuilt both layouts byte for byte in
4 h 17 min, signed both off again and passed every own check
(runs/ninth_pass.rst). `signoff/pending` is empty. runs/history.rst tells how
the design got there, and runs/README.rst has the run table. Release 1.1
is being built and is not signed off (see Open): in the eleventh pass its
lane, with release 1.0's layout, passed a recording run and a release run
under `make release` (runs/signoff_re_lane_eleventh_pass.txt).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS, 28 checks (whole run) and 29 (release run); top PASS, 29 checks (whole run) and 30 (release run) | lane run, lane release, top run, top release; ninth pass: lane 29, top 30 |
| Main clock, setup at SS, routed and extracted | 1.111 ns, 35 ps uncertainty, 5% derates | lane +26.3 ps; top +30.5 ps | lane run; top run |
| Hold at FF and SS, routed | met | lane +9.6 ps at FF; top +4.4 ps at FF, +17.5 ps at SS | lane run; top run |
| Top hold repair | report | 2,575 hold buffers at the tree, 213 at global route, 107 in the ECO stage, 11 launching flops on a slower threshold voltage in its last round | runs/eco_top_clean_build.txt, runs/eco_top_eighth_pass.txt; the same in runs/eco_ninth_pass.txt |
| Clock tree | port registers within 5% of the period of the mean; clock pin slew at most 60 ps at TT | lane 52.4 ps, port skew 11.4 ps at SS; top 46.0 ps, port skew 33.4 ps at SS | lane run; top run |
| Electrical | Liberty's and the SDC's slew and capacitance | lane pass; top pass (worst slew 304.3 ps at SS, no capacitance miss) | lane run; top run |
| Routing and DRC | no router violation, clean deck | lane clean (deck on 39 windows); top clean (0 router violations, 0 in sign-off's routing check, deck clean on 292 windows) | lane run; top run |
| LVS | clean | lane clean; top clean | lane run; top run |
| Static IR drop | lane 1%, top 2%, 3% in all | lane 0.37%; top 1.58% (VDD), 1.66% (VSS) at u_lane2 | lane run; top run |
| Drop at the sensor's supply pins | at most 1% | 0.038% (VDD), 0.052% (VSS) | own checks (make sensor-ir on the top's whole run) |
| Power, lane workload | report | lane 30.77 mW; top 165.9 mW with four lanes | lane run; top run |
| Throughput per lane, B slices with 4 + 4 references | at most 450 cycles per MB | 375 | lane run; top run |
| Bench on the RTL | every run passes | top 17 of 17 items, lane 7 of 7 | lane run; top run |
| Gate-level bench | every run passes | lane 8 of 8 items; top 24 of 24 | lane run; top run |
| Equivalence, RTL against netlist | proved | pass at both levels | lane run; top run |
| Crossings, structure | pass | pass at both levels with listed entries | lane run; top run |
| Coverage | 90% of lines and branches | top 99.40% / 99.42%, lane 99.24% / 99.29% | top run; ninth pass for the lane |
| Mutants, all and control draws | 26 of 30 and 14 of 20 | lane 28 of 30 and 19 of 20 (29 of 30 in the ninth pass, where the tool set one mutant aside and drew another); top 26 of 30 and 18 of 20 | lane run; top run; ninth pass; doc/verification.rst |
| Lane size | about 26,000 cells required; the specification's limit 52,000 ASAP7 cells (subsystem about 118,000, limit 2 x 118,000) | **missed**: 58,544, 12.6% over 52,000 (release 1.0); 59,545, 14.5% over, at the head (subsystem 260,605, doc/plan.rst) | lane run; runs/twelfth_pass.rst |
| Lane placement utilisation | 54% | 53.7% placed (57.6% routed, reported beside it) | own checks (make check-final) |
| Plain channels between lanes | at most 12 um | 11.976 and 11.070 um | own checks (make check-final) |
| SLVT share | at most 25% of cells | lane 19.4% (routed), top 5.8% | own checks (make check-final) |
| Sensor halo | 4 um, no cells, no signal below M5 | pass | own checks (make check-final) |
| Scan shift through every chain | every chain shifts | lane 4 of 4 chains, top 20 of 20 chains (the lanes' included), through the lock-up latches | own checks (make scan-shift) |
| Four-state reset | no control output unknown | pass | own checks (make reset-x) |
| Flat timing, func and shift | met | setup met in both modes at SS and FF (func +14.5 ps at SS, with the proof of the functional mode's scan-input exception); hold inside each lane as alone (+9.7 ps at FF); hold on clk +17.5 ps at SS and +4.3 ps at FF; boundary hold +26.2 ps at SS and +4.3 ps at FF | own checks (make flat-timing, runs/flat_timing_ninth_pass.txt) |

The runs behind the table:

| Run | What ran | Commit | Record |
|---|---|---|---|
| lane run | `signoff run signoff/re_lane.toml --record` on the lane built from a clean clone (seventh pass) | flow of 593c468 | runs/signoff_re_lane_seventh_pass.txt |
| lane release | `signoff run signoff/re_lane.toml --release` on the same lane | clone at f46b100, no lane input changed since 593c468 | runs/signoff_re_lane_release_seventh_pass.txt |
| top run | `signoff run signoff/re_top.toml --record` on that build's routed top after its ECO stage was run again (eighth pass) | flow of 593c468, ECO stage of afb4787, pending rows of 1a93043 | runs/signoff_re_top_eighth_pass.txt |
| top release | `signoff run signoff/re_top.toml --release` on the same top | as the top run | runs/signoff_re_top_release_eighth_pass.txt |
| ninth pass | the sign-off steps of `make signoff THREADS=14`, run as one command from a clean clone, on layouts byte-identical to the above | 6057764 | runs/signoff_re_lane_ninth_pass.txt, runs/signoff_re_top_ninth_pass.txt, runs/eco_ninth_pass.txt |
| own checks | `make own-checks`, the last step of that command, on the same layouts | 6057764 | runs/own_checks_ninth_pass.txt, runs/flat_timing_ninth_pass.txt (the same figures on the same layouts at 1a93043: runs/own_checks_eighth_pass.txt, runs/flat_timing_eighth_pass.txt) |

The ninth pass's runs give every figure of the table again, the lane's
mutant draw aside. runs/signoff.csv holds the eighth pass's recorded figures.

## Open

- The head mends the spatial direct references in the line word of a B
  skip or B direct MB (commit 1f5ab28, bench runs direct_line and
  direct_edge). **The head's lane is signed off; its top is not.** The
  lane, built by `make signoff THREADS=14 SIGNOFF_RECORD=1` from a clean
  clone of cc166e4, says SIGNOFF PASS in a recording run (28 checks):
  setup +22.3 ps at SS, hold +9.2 ps at FF, worst clock pin slew
  47.8 ps (limit 60 ps at TT), port skew 17.3 ps, bench 9 of 9, gatesim 12 of 12, mutants 93.3% and
  95%, IR drop 0.41%, 30.89 mW (runs/thirteenth_pass.rst,
  runs/signoff_re_lane_thirteenth_pass.txt; the lane's rows of
  runs/signoff.csv). The same command from a clean clone of 918a3cb kept
  that layout, signed it off again with the same figures
  (runs/signoff_re_lane_fourteenth_pass.txt), and built the top on its
  views through detailed routing (0 violations) and into its ECO stage
  (runs/fourteenth_pass.rst, runs/top_build_fourteenth_pass.txt,
  runs/eco_fourteenth_pass.txt). The top's ECO
  stage, its sign-off, the own checks and a release run are still to run
  on the head. Every figure of the table above is release 1.0's (commit
  97828cd) except the lane size at the head.
- One SRAM clock pin of the lane, u_nbr.gen_line[5].u_line.u_mem/clk,
  reads 70.3 ps at TT (73.5 ps at SS) on the head's signed-off lane, over
  the 60 ps to which sign-off holds register clock pins at TT. Sign-off's
  own TT session reads the same 70.3 ps, but its clock slew item counts
  7,988 of the tree's 7,994 clock pins and leaves the six SRAM pins out;
  the SRAM's Liberty limit is met. The other five read 32.2 to 51.2 ps
  (runs/probe_thirteenth_pass.txt, runs/signoff_re_lane_fourteenth_pass.txt). Mending it needs a new lane ECO stage
  and a new top.
- The lane's size misses the specification's 52,000 cells (doc/plan.rst,
  Size and utilisation). Sign-off's size check passes it, since its bar is
  1.5 times the locked figure.

- Release 1.1 is being built and is not signed off. Its changes are on
  main: the timing views carry the on-chip-variation derates, are timed
  from the clock edge that the parent delivers and give each check arc as
  a table over the data input's edge (doc/integration.rst); the top drops
  its 15 ps hold margin at the lane inputs; `make boundary-timing` compares
  the top's own timing at every lane pin with flat timing; the top's ECO
  stage repairs hold and picks repeater nets on the extraction of the
  routing that follows (three rounds); stages are kept while the content
  of their inputs is unchanged; the lane's sign-off runs beside the top's
  build; `make release` records, signs off with the release bars, writes
  the hand-off with a clean manifest and checks the views under the port
  budgets. In the eleventh pass (runs/eleventh_pass.rst) the lane was
  rebuilt with release 1.0's layout and passed both its recording run and
  its release run under `make release`, and the command resumed after a
  stop in the top's detailed routing. The top is being built again on the
  mended views; nothing of it is signed off, and every top figure above is
  release 1.0's.
- On the eleventh pass's routed top before its ECO stage, the views agree
  with flat timing within 2 ps at every lane input (setup at SS, hold at
  FF, scan feed-throughs included once the port budget's reference register
  is taken out), but not at every pin: a few heavily loaded lane outputs,
  stg_rd_addr above all, differ by up to 9.2 ps of setup at SS and 14.2 ps
  of hold at FF, so `make boundary-timing` would fail
  (runs/boundary_eleventh_pass.txt).
- The one-command run from an empty build folder was last made in the
  ninth pass (commit 6057764). At the head it ran on a build folder that
  kept the lane's stages through its finish stage from the twelfth pass's
  build of the same RTL and flow, and redid the rest.
- The lane's mutant 15 survived the eleventh pass's recording run and was
  killed in its release run on the same layout; the cause was not traced
  (runs/signoff_re_lane_eleventh_pass.txt).
- The bench makes no intra 16x16 commit with chroma prediction 1 or 3 in
  lane 0 (doc/verification.rst, Mutant results).
- The top's main mutant draw passes with no margin (26 of 30 against 26),
  and its four survivors are argued equivalent by reading the RTL, not
  proved. An RTL change that moves the draw onto one more equivalent mutant
  fails the check (doc/verification.rst).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the
ASAP7 platform, Yosys with read_slang, OpenROAD and OpenSTA, Verilator,
Icarus Verilog 13, KLayout and Python 3.11.

## Commands

`make release THREADS=14` is the release's one command: from a clean tree
it builds both levels from the committed files, signs each off with a
recording run and a release run, runs the own checks, writes the hand-off
views with their manifest and checks them under the port budgets. Every
stage is kept while the content of its inputs is unchanged, so the same
command started again on the same build folder resumes where it stopped;
`make stage-status` shows which stages it would keep. `make signoff` builds
the same, with one whole sign-off run of each level and the own checks, and
`make ci` (called by `.ci/run`) runs the continuous-integration checks.
doc/commands.md lists every target with the bad inputs it was seen to fail
on.

The RTL is in rtl/ (one module per file), the self-checking testbench and
the four-state reset bench in tb/, the Python reference model with its table
and vector generators in model/, and the bench vectors it writes and the
checks' bad inputs in tests/cases/. views/ holds the thermal sensor's views
and the SRAM models, constraints/ the SDC by level and mode, flow/ the ORFS
configurations and hook scripts, signoff/ the sign-off configurations, the
specification's limits and the pending items, and scripts/ the own checks
and diagnostics.
The documents are in doc/: the plan, the interface, the function, the
floorplan, the partition budgets, the integration notes, the sensor views,
the design review, the verification notes and the list of commands.
