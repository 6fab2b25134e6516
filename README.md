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

**The head's lane is signed off; its top is not: the top's sign-off fails
two checks.** The head's RTL mends the spatial direct references in the
line word of a B skip or B direct MB (commit 1f5ab28, bench runs
direct_line and direct_edge). Its lane was laid out and signed off by
`make signoff THREADS=14 SIGNOFF_RECORD=1` from a clean clone of cc166e4
(thirteenth pass) and signed off again on the same layout from 918a3cb
(fourteenth pass). The same command from a clean clone of 3bfba2c built
the top on that lane's views through its ECO stage and ran its sign-off and
the own checks (fifteenth pass, runs/fifteenth_pass.rst): SIGNOFF FAIL
re_top, 27 checks passed, crossings and electrical failed (see Open).
Between cc166e4 and 3bfba2c only documents, records, one comment of the
lane's configuration and the diagnostic probes changed. `signoff/pending`
is empty. Release 1.0 (commit 97828cd) is the last release signed off at
both levels: its layouts passed recording and release runs, and in the
ninth pass the one command rebuilt them byte for byte from an empty build
folder (runs/ninth_pass.rst). runs/history.rst tells how the design got
there, and runs/README.rst has the run table.

## Targets and results

Figures of the head: the lane from its recording run of the thirteenth
pass (the fourteenth pass's run on the same layout gave the same), the top
and the own checks from the fifteenth pass.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | lane PASS, 28 checks; top **FAIL**, 27 checks passed, crossings and electrical failed | lane run; top run |
| Main clock, setup at SS, routed and extracted | 1.111 ns, 35 ps uncertainty, 5% derates | lane +22.3 ps; top +25.3 ps | lane run; top run |
| Hold at FF and SS, routed | met | lane +9.2 ps at FF, +24.5 ps at SS; top +5.4 ps at FF, +18.7 ps at SS | lane run; top run |
| Top hold repair | report | 2,604 hold buffers at the tree, 164 at global route, 100 in the ECO stage's second round | runs/top_build_fourteenth_pass.txt, runs/eco_fifteenth_pass.txt |
| Clock tree | port registers within 5% of the period of the mean; clock pin slew at most 60 ps at TT | lane 47.8 ps, port skew 17.3 ps at SS; top 46.2 ps, port skew 28.5 ps on clk at SS | lane run; top run |
| Electrical | Liberty's and the SDC's slew and capacitance | lane pass (worst slew 262.2 ps at SS); top **fail**: 5 pins over 320 ps at SS, worst 342.5 ps (none at TT and FF, worst 311.6 ps); no capacitance miss | lane run; top run |
| Routing and DRC | no router violation, clean deck | lane clean (deck on 39 windows); top clean (0 router violations, 0 in sign-off's routing check, deck clean on 292 windows) | lane run; top run |
| LVS | clean | lane clean; top clean | lane run; top run |
| Static IR drop | lane 1%, top 2%, 3% in all | lane 0.41% (VSS); top 1.58% (VDD), 1.67% (VSS) at u_lane2 | lane run; top run |
| Drop at the sensor's supply pins | at most 1% | 0.038% (VDD), 0.052% (VSS) | own checks (make sensor-ir on the top's run) |
| Power, lane workload | report | lane 30.89 mW; top 166.4 mW with four lanes | lane run; top run |
| Throughput per lane, B slices with 4 + 4 references | at most 450 cycles per MB | 375 | lane run; top run |
| Bench on the RTL | every run passes | top 17 of 17 items, lane 9 of 9 | lane run; top run |
| Gate-level bench | every run passes | lane 12 of 12 items; top 24 of 24 | lane run; top run |
| Equivalence, RTL against netlist | proved | pass at both levels; at the top 4 of 24,139 compare points rest on 20,000 random cycles, not on a proof, as sign-off notes | lane run; top run |
| Crossings, structure | pass | structure passes at both levels; crossings pass at the lane and **fail** at the top (the sensor alarm synchroniser's first stage ends scan chain 18) | lane run; top run |
| Coverage | 90% of lines and branches | top 99.40% / 99.42%, lane 99.25% / 99.29% | top run; lane run |
| Mutants, all and control draws | 26 of 30 and 14 of 20 | lane 28 of 30 and 19 of 20; top 27 of 30 and 18 of 20 | lane run; top run; doc/verification.rst |
| Lane size | about 26,000 cells required; the specification's limit 52,000 ASAP7 cells (subsystem about 118,000, limit 2 x 118,000) | **missed**: 59,545, 14.5% over 52,000 (subsystem 260,605, doc/plan.rst) | lane run; runs/twelfth_pass.rst |
| Lane placement utilisation | 54% | **missed**: 54.2% placed (58.3% routed, reported beside it) | own checks (make check-final) |
| Plain channels between lanes | at most 12 um | 11.976 and 11.070 um | own checks (make check-final) |
| SLVT share | at most 25% of cells | lane 19.5% (routed), top 5.8% | own checks (make check-final) |
| Sensor halo | 4 um, no cells, no signal below M5 | pass | own checks (make check-final) |
| Scan shift through every chain | every chain shifts | lane 4 of 4 chains, top 20 of 20 chains (the lanes' included), through the lock-up latches | own checks (make scan-shift) |
| Four-state reset | no control output unknown | pass | own checks (make reset-x) |
| Flat timing, func and shift | met | setup met in both modes at SS and FF (func +7.6 ps at SS, with the proof of the functional mode's scan-input exception); hold inside each lane as alone (+9.2 ps at FF); hold on clk +18.7 ps at SS and +5.4 ps at FF; boundary hold +24.2 ps at SS and +6.9 ps at FF | own checks (make flat-timing, runs/flat_timing_fifteenth_pass.txt) |
| Boundary timing against the lanes' views | within 2 ps at every lane pin | **fails**: up to 6.9 ps of setup at SS (14 pins) and 15.7 ps of hold at FF (28 pins) off | own checks (make boundary-timing) |

The runs behind the table:

| Run | What ran | Commit | Record |
|---|---|---|---|
| lane run | `signoff run signoff/re_lane.toml -j 4 --record`, the lane's step of `make signoff THREADS=14 SIGNOFF_RECORD=1` from a clean clone (thirteenth pass); the fourteenth pass's run on the same layout gave the same figures | cc166e4 (918a3cb for the second run) | runs/signoff_re_lane_thirteenth_pass.txt, runs/signoff_re_lane_fourteenth_pass.txt |
| top run | `signoff run signoff/re_top.toml -j 14 --record`, the top's step of the same command (fifteenth pass), on the top built on that lane's views | 3bfba2c | runs/signoff_re_top_fifteenth_pass.txt, runs/eco_fifteenth_pass.txt |
| own checks | `make own-checks`, the last step of the same command, on both layouts | 3bfba2c | runs/own_checks_fifteenth_pass.txt, runs/flat_timing_fifteenth_pass.txt |

runs/signoff.csv holds the figures of these two recording runs.

## Open

- **The top's sign-off fails two checks** (runs/fifteenth_pass.rst,
  runs/signoff_re_top_fifteenth_pass.txt):
  - crossings: the first stage of the sensor alarm's synchroniser,
    u_tsens_if.u_alarm_sync.meta, is the last flop of scan chain 18 and
    drives scan_out[18] besides the second stage. The stitcher's
    first-stage test (scan_first_stage, flow/scripts/scan_util.tcl) does
    not follow a flop's input back to a macro's output, here the thermal
    sensor's alarm pin, so it did not move that flop off the chain's end
    (runs/probe_fifteenth_pass.txt).
  - electrical: five pins are over Liberty's 320 ps at SS (worst
    eco_rep_46_09271/A at 342.5 ps), four of them inputs of repeaters of
    the ECO stage's second round, whose drivers its last round had already
    put on faster cells. Each net runs 116 to 136 um down the sensor
    column, where no cell may stand, from a BUFx2 or BUFx3 to its one load
    in the south strip (runs/probe_fifteenth_pass.txt).

  Both need a change at the routed top and a new sign-off run: the chain
  end moved off the synchroniser, and the five nets driven by stronger
  cells and routed again.
- One SRAM clock pin of the lane, u_nbr.gen_line[5].u_line.u_mem/clk,
  reads 70.3 ps at TT (73.5 ps at SS) on the head's signed-off lane, over
  the 60 ps to which sign-off holds register clock pins at TT. Sign-off's
  own TT session reads the same 70.3 ps, but its clock slew item counts
  7,988 of the tree's 7,994 clock pins and leaves the six SRAM pins out;
  the SRAM's Liberty limit is met. The other five read 32.2 to 51.2 ps
  (runs/probe_thirteenth_pass.txt, runs/signoff_re_lane_fourteenth_pass.txt).
  The pin hangs on the far end of a clone that the lane's ECO split from a
  slow leaf; mending it needs a new lane ECO stage and a new top.
- The lane's size misses the specification's 52,000 cells (doc/plan.rst,
  Size and utilisation). Sign-off's size check passes it, since its bar is
  1.5 times the locked figure.
- The top's second ECO round was routed in one attempt because the net on
  which the fourteenth pass's first attempt stopped (DRT-1231, net6149)
  was named ahead in the build folder by a script outside the flow. The
  committed flow names it itself after a failed attempt and then starts again from the same
  database; that it then routes the same rests on the router repeating
  exactly at 14 threads, which was not shown for that attempt
  (runs/fifteenth_pass.rst). Both second rounds made so far met DRT-1231
  at a flop's scan-enable pin.
- The top's ECO stage is one stage of `make signoff`: a stop inside it
  loses every finished round. Its first round routes the whole top again
  from the guides (about 1 h 45 min) and cost setup: +13.5 ps before it,
  +3.7 ps after it, with 15 slew misses back; the cause was not traced
  (runs/eco_fourteenth_pass.txt).
- `make boundary-timing` fails on the head: against flat timing, the lanes'
  views are up to 6.9 ps off in setup at SS at 14 lane pins and up to
  15.7 ps in hold at FF at 28 (limit 2 ps; runs/own_checks_fifteenth_pass.txt).
  The eleventh pass found the same kind of gap at heavily loaded lane
  outputs (runs/boundary_eleventh_pass.txt); its cause was not traced.
- The lane's placement utilisation is 54.2% on its placed database, over
  the 54% of the specification (`make check-final` takes 54.05% as its
  bar); it has 59,795 placed cells against the ninth pass's 58,825. Since
  that check stopped on the miss, its two final-layout checks were run
  afterwards outside make with the Makefile's commands, and passed.
- No release run (`signoff run --release`) and no `make release` have run
  on the head's layouts, and the one-command run from an empty build folder
  was last made in the ninth pass (commit 6057764). At the head the command
  ran on one build folder over three passes: the thirteenth kept the lane's
  stages through its finish stage from the twelfth pass's build of the same
  flow, and the fifteenth kept the lane through its sign-off and the top
  through its finish stage from the thirteenth and fourteenth.
- The lane's mutant 15 survived the eleventh pass's recording run and was
  killed in its release run on the same layout; the cause was not traced
  (runs/signoff_re_lane_eleventh_pass.txt).
- The bench makes no intra 16x16 commit with chroma prediction 1 or 3 in
  lane 0 (doc/verification.rst, Mutant results).
- The top's main mutant draw passes with one mutant to spare (27 of 30
  against 26), and its three survivors are argued equivalent by reading
  the RTL, not proved (doc/verification.rst). An RTL change that moves the
  draw onto more equivalent mutants can fail the check.
- The Makefile repeats the ECO round recipes for the lane and the top, and
  the stage preview (`make stage-status`) does not carry a change of the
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
