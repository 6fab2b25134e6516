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

![re_top after its ECO stage, fifteenth pass](runs/re_top_final_fifteenth_pass.png)

**Neither level of the head is signed off, and no layout of the head is
finished.** The head's RTL captures the spatial direct references with the
direct vectors that they select (commit 5204d24; bench runs direct_line and
direct_edge pass). Its flow mends both of the last top's sign-off failures
and the lane's placement utilisation: the scan stitcher's first-stage test
follows a macro's outputs, the ECO's repeater chains drive any stretch
where no cell may stand from a BUFx12f, and the lane synthesises to 58,198
cells. Synthesis now keeps the RTL's register names, since with the
installed tools sign-off's rtl check failed the lane otherwise, the RTL of
the last signed-off lane included (runs/rtl_check_sixteenth_pass.txt). The
one command `make signoff THREADS=14 SIGNOFF_RECORD=1` was last started on
an empty build folder at commit ba3d353, whose flow is the head's. It
recorded the lane through its finish stage (58,198 cells, 52.9% placed,
routed clean) and its ECO's first round, after which the flow's extraction
reads +30.1 ps of setup and +9.9 ps of hold with no slew or capacitance
miss; it was stopped in the second round's routing (eighteenth pass,
runs/eighteenth_pass.rst). A trial top placed on that lane's routed views
passes the floorplan and scan checks, and its chain 18 no longer ends on
the alarm synchroniser (runs/top_trial_eighteenth_pass.txt).

The last finished layouts are the lane of cc166e4 (SIGNOFF PASS in the
thirteenth and fourteenth passes) and the top of 3bfba2c (SIGNOFF FAIL
re_top: 27 passed, crossings and electrical failed, fifteenth pass), both
on the RTL of 1f5ab28; their build folder is gone. Release 1.0 (commit
97828cd) is the last release signed off at both levels: its layouts passed
recording and release runs, and in the ninth pass the one command rebuilt
them byte for byte from an empty build folder (runs/ninth_pass.rst).
`signoff/pending` lists the misses of the last finished layouts until a
layout of the head passes them: the lane's rtl check (8faa779), the top's
crossings and electrical checks (3bfba2c), and the own boundary-timing
check. runs/history.rst
tells how the design got there, and runs/README.rst has the run table.

## Targets and results

No figure below is of the head's layout. The lane's come from the
sixteenth pass's first lane (commit 8faa779: the head's RTL, stitcher and
ECO, synthesised without the name-keeping settings), the top's and the own
checks' from the fifteenth pass's top (3bfba2c, on the lane of cc166e4).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | lane **FAIL**, 27 passed, rtl failed; top **FAIL**, 27 passed, crossings and electrical failed | lane run; top run |
| Main clock, setup at SS, routed and extracted | 1.111 ns, 35 ps uncertainty, 5% derates | lane +14.3 ps; top +25.3 ps | lane run; top run |
| Hold at FF and SS, routed | met | lane +9.4 ps at FF, +25.6 ps at SS; top +5.4 ps at FF, +18.7 ps at SS | lane run; top run |
| Clock tree | port registers within 5% of the period of the mean; clock pin slew at most 60 ps at TT | lane 52.9 ps, port skew 17.2 ps; top 46.2 ps, port skew 28.5 ps on clk at SS | lane run; top run |
| Electrical | Liberty's and the SDC's slew and capacitance | lane pass; top **fail**: 5 pins over 320 ps at SS, worst 342.5 ps, on nets down the sensor column | lane run; top run |
| Routing and DRC | no router violation, clean deck | lane clean (deck on 39 windows); top clean (deck on 292 windows) | lane run; top run |
| LVS | clean | lane clean; top clean | lane run; top run |
| Static IR drop | lane 1%, top 2%, 3% in all | lane 0.37%; top 1.58% (VDD), 1.67% (VSS) at u_lane2 | lane run; top run |
| Drop at the sensor's supply pins | at most 1% | 0.038% (VDD), 0.052% (VSS) | own checks |
| Power, lane workload | report | lane 30.95 mW; top 166.4 mW with four lanes | lane run; top run |
| Throughput per lane, B slices with 4 + 4 references | at most 450 cycles per MB | 375 | lane run; top run |
| Bench on the RTL | every run passes | lane 9 of 9, top 17 of 17 (head's RTL and bench: both pass in CI at 0bec084, runs/ci_seventeenth_pass.txt) | lane run; top run |
| Gate-level bench | every run passes | lane 12 of 12; top 24 of 24 | lane run; top run |
| Equivalence, final against synthesised netlist | proved | pass at both levels | lane run; top run |
| Final netlist against the RTL (rtl) | pass | lane **fail** (registers without partner); the head's settings pass on the synthesised netlists of both levels, the lane with 980 of 24,010 compare points on random cycles | lane run; runs/rtl_check_sixteenth_pass.txt |
| Crossings | pass | lane pass; top **fail** (the alarm synchroniser's first stage ended chain 18); the head's stitcher ends that chain elsewhere on a trial top | lane run; top run; runs/scan_end_sixteenth_pass.txt |
| Coverage | 90% of lines and branches | lane 99.24% / 99.29%, top 99.40% / 99.42% | lane run; top run |
| Mutants, all and control draws | 26 of 30 and 14 of 20 | lane 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 (the same on the head's RTL and bench in CI at 0bec084) | lane run; top run |
| Lane size | about 26,000 cells required; the specification's limit 52,000 ASAP7 cells | **missed**: 58,173 (head: 58,198 in Yosys's statistics, which read 6 more than sign-off's count on the first lane) | lane run; runs/rtl_check_sixteenth_pass.txt |
| Lane placement utilisation | 54% | 52.9% on the head's placed lane (53.4% on the first lane) | runs/lane_build_head_sixteenth_pass.txt |
| Plain channels between lanes | at most 12 um | 11.976 and 11.070 um | own checks |
| SLVT share | at most 25% of cells | lane 18.8% placed; top 5.8% | runs/lane_build_sixteenth_pass.txt; own checks |
| Sensor halo | 4 um, no cells, no signal below M5 | pass | own checks |
| Scan shift through every chain | every chain shifts | lane 4 of 4, top 20 of 20 | own checks |
| Four-state reset | no control output unknown | pass (head's RTL in CI at 0bec084; the check also reads the registers with a reset value) | runs/ci_seventeenth_pass.txt |
| Flat timing, func and shift | met | func setup +7.6 ps at SS; hold on clk +18.7 ps at SS and +5.4 ps at FF; boundary hold +24.2 and +6.9 ps | own checks |
| Boundary timing against the lanes' views | within 2 ps at every lane pin | **fails**: up to 6.9 ps of setup at SS and 15.7 ps of hold at FF off (pending) | own checks |

The runs behind the table:

| Run | What ran | Commit | Record |
|---|---|---|---|
| lane run | `signoff run signoff/re_lane.toml -j 4 --record`, the lane's step of `make signoff THREADS=14 SIGNOFF_RECORD=1` on an empty build folder (sixteenth pass) | 8faa779 | runs/signoff_re_lane_sixteenth_pass.txt, runs/lane_build_sixteenth_pass.txt |
| top run | `signoff run signoff/re_top.toml -j 14 --record`, the top's step of the same command (fifteenth pass) | 3bfba2c | runs/signoff_re_top_fifteenth_pass.txt, runs/eco_fifteenth_pass.txt |
| own checks | `make own-checks`, the last step of that command | 3bfba2c | runs/own_checks_fifteenth_pass.txt, runs/flat_timing_fifteenth_pass.txt |

runs/signoff.csv holds the figures of the fifteenth pass's top run and of
the thirteenth pass's lane run; the sixteenth pass's lane rows were not
committed.

## Open

- **No layout of the head is finished.** The one command at ba3d353
  recorded the lane through its ECO's first round and was stopped in the
  second round's routing, so the lane's second and last ECO rounds, its
  views and sign-off, the top and the own checks remain. On the machine of
  the eighteenth pass the lane routed in 1 h 32 min (42 min in the
  sixteenth pass), so the top will take much longer than before; the
  command resumes from the last recorded stage.
- The ECO's incremental routes stop on DRT-1231 at pins whose nets keep
  their wires, and each stop costs a whole routing attempt (43 and 52 min on
  the lane in the eighteenth pass). Of the ten pins it stopped on in the
  records since the third pass, nine are a scan flop's SI or SE pin and
  one a D pin. The route loop allows three attempts, so a third such stop in one
  round fails the stage. The cause was not found.
- On the trial top of the eighteenth pass, global route left
  u_lane2/scan_in[0] at -42.5 ps and scan_in[2] at -1.3 ps of setup
  against the lane's views before its ECO, and the tree step inserted
  3,032 hold buffers at 2,794 endpoints, the worst at the top's input
  registers (-77.6 ps).
- On the faster machine the top's detailed route took 1 h 58 min
  (fourteenth pass) and its ECO stage 3 h 54 min (fifteenth pass). At the
  lane's route ratio of 2.2 those two alone would take about 13 hours on
  the eighteenth pass's machine; that is an estimate, not a run.
- One lane SRAM pair hangs on a split clock leaf: on the sixteenth pass's
  first lane, u_nbr.gen_line[5].u_line.u_mem/clk read 126.6 ps and
  gen_line[4] 91.5 ps at TT (130.3 and 95.9 ps at SS), against the 60 ps
  of register clock pins and the SRAM's 227 ps. The tree step hangs them
  on a leaf whose flops stand 36 to 40 um away, and the ECO's split puts
  them on a clone 28 and 51 um from them. Sign-off's clock slew check
  leaves SRAM pins out (runs/probe_sixteenth_pass.txt).
- The lane's ECO split of a clock leaf with SRAM pins costs hold at the
  SRAMs' data pins (-29.0 ps at FF after the first round on the first
  lane), which the second round repairs.
- The lane's rtl check rests on [[retimed]] for 69 registers that Yosys
  removes or merges, and on random cycles for 980 compare points. Of the
  69, 59 are never read, 5 are constant and 5 equal other registers
  (runs/retimed_registers.txt). `make retimed-proofs` proves the constants
  and the equal pairs; the 59 rest on reading the RTL and the netlist.
- 70 flops of the lane hold context states and bank entries that no price
  reads (u_ctx.gen_bank[0..2].regs[26..27], u_ctx.committed[4], [5], [16]
  and [17]); synthesis keeps them (runs/retimed_registers.txt).
- The lane's size misses the specification's 52,000 cells (doc/plan.rst,
  Size and utilisation). Sign-off's size check passes it, since its bar is
  1.5 times the locked figure.
- `make boundary-timing` failed on the last finished layouts: against flat
  timing, the lanes' views are up to 6.9 ps off in setup at SS at 14 lane
  pins and up to 15.7 ps in hold at FF at 28 (limit 2 ps; listed in
  signoff/pending). The cause was not traced.
- The top's first ECO round routes the whole top again from the guides
  (about 1 h 45 min) and cost setup in the fourteenth and fifteenth passes
  (+13.5 ps before it, +3.7 ps after it); the cause was not traced. Both
  second rounds made so far met DRT-1231 at a flop's scan-enable pin, which
  the route loop mends by a second attempt.
- No release run (`signoff run --release`) and no `make release` have run
  since release 1.0.
- The lane's mutant 15 survived the eleventh pass's recording run and was
  killed in its release run on the same layout; the cause was not traced.
- The bench makes no intra 16x16 commit with chroma prediction 1 or 3 in
  lane 0 (doc/verification.rst, Mutant results).
- The top's main mutant draw passes with one mutant to spare (27 of 30
  against 26), and its three survivors are argued equivalent by reading
  the RTL, not proved (doc/verification.rst).
- The stage preview (`make stage-status`) does not carry a change of the
  lane's views on to the top's stages.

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
