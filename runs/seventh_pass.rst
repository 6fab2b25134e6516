Seventh pass: both levels from a clean clone
============================================

This pass builds both levels from a clean clone of the repository, with the
build steps of ``make signoff`` at a fixed thread count of 14 (``make
lane-gds``, ``lane-eco-stage``, ``lane-views``, then ``top-route``,
``top-abstract``, ``top-gds`` and ``top-eco-stage``, each with
``THREADS=14``), and judges each level with the sign-off command. The
lane's whole sign-off run went beside the top's build, which is the only
difference from ``make signoff THREADS=14`` run as one command: that order
changes no input of any step. The clone is of commit 593c468; its later
commits changed only records, documents and own checks until the top's
ECO stage had run (the commits are named where they matter below).

make signoff could not build the top from a clean checkout before this
pass: signoff-top began with ``make top-abstract``, which reads the routed
top, and there is none in a clean checkout. It now routes the top first.

The lane
--------

The lane's stages repeat the fourth pass's lane exactly: the flow's
checksums of the databases after synthesis (e66f534a), placement
(d2f694bc, a4c3126f), the tree (311dbba3), global route (eba68e31),
detailed route (42f2288d) and fill (72be0795) equal those in
runs/fourth_pass_trials.txt. Detailed routing took 32.7 minutes at 14
threads. The ECO stage (flow/scripts/eco.tcl with the lane's steps) found
4 slew violations and 22 hold endpoints on the final extraction, added 4
buffers and 22 hold buffers, and routed 591 nets again (5 iterations, 0
violations; runs/diagnostics_seventh_pass.txt, section 1):

.. code-block:: text

   pass                                           setup ps    hold ps       TNS ps   slew    cap
   routed and extracted, before the ECO               25.2        4.4          0.0      0      0
   repaired, wire-load models on changed nets         25.2       10.2          0.0      0      0
   routed and extracted after the ECO                 26.3        9.6          0.0      0      0

The before rows equal the fourth pass's; the ECO's route differs a little
(+26.3 and +9.6 ps against +25.8 and +9.2 ps then). The lane's whole
sign-off run, ``signoff run signoff/re_lane.toml -j 4 --record``, says
SIGNOFF PASS with 28 checks (setup +26.3 ps, hold +9.6 ps, power
30.77 mW; runs/signoff_re_lane_seventh_pass.txt). The picture
runs/re_lane_final.png is this lane.

The top
-------

The top's synthesis repeats the fifth pass's (checksum a41164b4); from
placement on it differs, since the fifth pass ran its stages at 7, 10 and
14 threads. Placement to detailed routing at 14 threads: the tree took
2,575 hold buffers with 56 lock-up latches, global routing has no overflow
(9.82% of the resources, 436,218 um) with setup met and 213 hold buffers,
and detailed routing ended with no violation after 8 iterations (10,963 at
the first) in 45 minutes. Stage lines and checksums are in
runs/eco_top_clean_build.txt.

ECO stage, first round. On the final extraction the finished top read
setup +22.6 ps, hold -7.5 ps and 22 slew pins. The new repeaters step
(flow/scripts/eco.tcl) built 159 BUFx4f repeaters on 81 nets whose slowest
load read over 240 ps; the slowest, net5015 at 491.3 ps over 219 um, got
three, and its longest stretch, 116 um, crosses a lane, where no cell can
stand. repair_design took the 15 nets with spread loads (9 slew
violations, 1 buffer, 4 resized), the hold repair added 107 HB4 buffers,
and the clock step split the sens_clk net that read 67.2 ps. The whole top
was routed again from the guides to 0 violations in 44.8 minutes. By the
flow's extraction: setup +22.0 ps, hold +5.2 ps, one slew pin
(u_stage2.stg_rd_data[50] D, 320.5 ps against 320 ps), no capacitance
miss. Sign-off, on slack, clocks and electrical, agreed: slack met
(+22.0 and +5.2 ps), that one slew pin, and one clock pin over 60 ps at
TT, u_tsens_if.enable_q at 60.59 ps.

Causes. The slow data pin's net (driver place5052, a BUFx3, 149 um to the
load in the south strip) read under 240 ps before the reroute, so the
repeaters step did not take it, and its new route was slower. The clock
pin is the far end of a 17.4 fF wire: the split cut the sens_clk net in
two along its longer side and left enable_q, 98 um from the five capture
flops, on their half, driven from beside them
(runs/diagnostics_seventh_pass.txt, sections 2 and 3).

ECO stage, last round (make top-eco-final, which top-eco-stage now calls).
It moves no cell and changes no wire, so the extraction stays exact: every
signal net over 300 ps at a load gets its driver, and the driver of that
driver's slowest input, on the fastest threshold voltage of their
footprint (step slewvt: 32 drivers on 16 nets), and every clock net with a
sink over 60 ps at SS gets a faster driver (step clockvt: 6 drivers, the
split driver among them). Setup +29.8 ps, hold +6.5 ps, no slew or
capacitance pin (eco.rpt). Sign-off on slack, clocks and electrical then
passes slack and electrical, and reads the clock pin at 60.158 ps at TT.
No threshold-voltage swap reaches 60 ps there: on the flow's extraction at
SS the pin reads 62.44 ps, 62.34 ps with the flop on RVT, and 62.32 ps
with its driver's driver on SLVT as well, about 60.04 ps at TT
(runs/diagnostics_seventh_pass.txt, section 4). The fix is
a split that gives a far sink a driver of its own, in the first round,
which needs its reroute (45 minutes) and was not run in this pass.

The last round was first committed with slewvt alone (ff2e77c) and run; the
first round's routed database was then put back and finished again (the
same figures), and the last round ran as committed in f46b100.

Sign-off
--------

The pending rows for the top's slack and electrical checks were removed
(commit 57b6f7f), and the clocks row names the one pin. The top's whole run,
``signoff run signoff/re_top.toml -j 8 --record`` (35 minutes), says
SIGNOFF OPEN: 28 checks pass and clocks is open on that pin
(runs/signoff_re_top_seventh_pass.txt). Setup +29.8 ps at SS on a scan hop
through a lock-up latch, hold +6.5 ps at FF and +18.5 ps at SS, worst slew
309.2 ps at SS, port skew 33.1 ps at SS against 55.6 ps, IR 1.58% (VDD)
and 1.66% (VSS) at u_lane2, power 165.9 mW, mutants 26 of 30 and 18 of 20,
DRC clean on 292 windows. The lane's release run says SIGNOFF PASS with 29
checks (runs/signoff_re_lane_release_seventh_pass.txt).
The top's release run, beside the whole run, says SIGNOFF FAIL: 29
checks pass and clocks fails, since the release bars allow no open item
(runs/signoff_re_top_release_seventh_pass.txt).

Own checks and hand-off
-----------------------

``make own-checks THREADS=4`` on these layouts (runs/own_checks_seventh_pass.txt):
the four-state reset run, scan shift through all 4 lane chains and all 20
top chains, the final-layout checks (lane placement utilisation 53.7%,
routed 57.6%; SLVT 19.4% in the lane and 5.8% in the top; channels 11.976
and 11.070 um; sensor halo), the clock report and the drop at the sensor's
supply pins (0.038% and 0.052%) pass. Flat timing fails
(runs/flat_timing_seventh_pass.txt): setup is met in both modes at SS and
FF (func +15.0 ps at SS), hold inside each lane and the top's own hold are
met, and 8 boundary endpoints miss hold at FF by up to 2.4 ps, all from
u_fin.gen_lane[2].data through one inverter to u_lane2's lfin_data pins and
the lane's own hold buffer. The top's timing reads those pins against the
lane's fast view and finds them met, so neither ECO round saw them. The
next attempt is a last-round step that gives the launching flops of
boundary paths short of a flat hold margin a slower threshold voltage; it
was not run, because the top's whole sign-off run would have had to run
again. ``make handoff`` wrote the 33 files of both levels and the sensor
with their manifest (runs/handoff_manifest_seventh_pass.txt).
``make eco-selftest`` showed the repeaters step's chain check stop on
chains inserted from the load end (runs/eco_top_seventh_pass.txt). CI on a
clean clone passed (runs/ci_seventh_pass.txt).
