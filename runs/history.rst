History
=======

Aktobe-RE reached release 1.0 in eight passes, and a ninth rebuilt it from a
clean checkout. Each pass is told below in a few sentences with the record
that holds its runs, and runs/README.rst lists every run in one table.
Commit names in the third pass's records belong to a history that was
committed again, and the note at the head of runs/README.rst maps them.

Sizes and RTL freeze
--------------------

The first synthesis gave 58,841 ASAP7 cells for the lane and 21,893 for the
top (runs/first_synthesis.rst). The first plan's sizes were 52,000 cells per
lane and 28,000 for the top, the requirements' 26,000 and 14,000 at about
two ASAP7 cells per generic cell. The planned lane size now follows the
first synthesis, 59,000 cells, with the reason in doc/plan.rst (Size and
utilisation). The locked limits keep 52,000, and sign-off's size check
passes against them. MVD_ENGINES is 3, because two engines miss 450 cycles
on the B case (451.7) and the count of engines moves the lane's size by only
1.4% each.

The RTL was frozen at commit c74629b (doc/plan.rst, RTL freeze). An RTL
change after it needs a reason from a report, a review finding or a failing
test. The outline is derived from the lane at 54% utilisation and the L
rules in doc/floorplan.rst: a lane of 158.76 x 110.16 um and an L of 530.28
x 265.14 um with a 212.11 x 119.34 um notch.

Passes one to six
-----------------

First placement (runs/first_placement.rst). ABC's area script with SLVT open
to the repair took the lane from -271 to -78 ps after placement, and the RTL
of commit c74629b with the flow of commit 5a58451 placed both levels with
slack to spare (+104 ps lane, +106 ps top). The lane's first clock tree then
took 8,962 hold buffers, almost all on scan paths stitched by location
(runs/lane_cts_trial.rst).

First full pass (runs/first_full_pass.rst). Both levels were taken to GDS to
see every remaining problem once. The lane failed only on its early-stopped
routing. The top read -634 ps of setup at SS and -257 ps of hold at FF, with
nets that ran round the lanes and its registers' clock spread over 262 to
585 ps at the tree stage.

Second pass (runs/second_pass.rst). The lane was routed to the router's end
and signed off for the first time, SIGNOFF PASS with 27 checks
(runs/signoff_re_lane.txt). The top's first-pass layout went through a
complete whole run (SIGNOFF FAIL, runs/signoff_re_top.txt), and the top's
floorplan, grid and clock tree were changed for the causes it showed: no
cells in the sensor column or under the notch, a clock root per side of the
lane row, M8 and M9 straps of 2 um every 10.8 um.

Third pass (runs/third_pass.rst). The global router had closed M7 over the
lanes, and an empty M8 above M7 opened it. The hub-to-lane transfers became
flop-to-flop wires (READ_LATENCY 6, the λ lookup registered beside its
table), the top got its clock trunk, and the lane was rebuilt with chains
ordered by clock branch and lock-up latches, SRAM leaves near the register
mean and a 10 ps hold margin. Its whole run failed on electrical and clocks
(runs/signoff_re_lane_rebuild.txt).

Fourth pass (runs/fourth_pass.rst). Both levels were built from an empty
build folder at commit 85b22e6. The lane, with a fifth of the slew limit in
hand and its ECO stage, says SIGNOFF PASS with 28 checks
(runs/signoff_re_lane_fourth_pass.txt). The top, built on the lane's
tree-stage views, was routed with setup -10.7 ps and hold -43.6 ps before
its ECO stage (runs/signoff_re_top_fourth_pass_partial.txt), and make
top-abstract now swaps in the lane's shipped abstract.

Fifth pass (runs/fifth_pass.rst). The top was rebuilt on the lane's final
views at commit 5ecad1d, with its clock tree fixed at the causes of its slow
pins and M8 and M9 straps every 7.2 um. Its whole run says SIGNOFF OPEN
(runs/signoff_re_top_fifth_pass.txt): hold -1.9 ps at FF, one clock pin at
68.9 ps at TT and 18 slew pins, with IR at 1.58% and 1.66%. Its ECO stage
did not finish routing (runs/eco_top_fifth_pass.txt).

Sixth pass (runs/sixth_pass.rst). The ECO stage now routes in router runs of
its own and, at the top, routes every net again from the guides. Its repair
had taken the kit's delay cells as repeaters, which was fixed. The
functional mode's setup check was taken off the scan inputs, with make
flat-timing proving the exception. The top stayed SIGNOFF OPEN
(runs/signoff_re_top_sixth_pass.txt).

Seventh pass: both levels from a clean clone
--------------------------------------------

Both levels were built from a clean clone of commit 593c468 with the build
steps of ``make signoff`` at 14 threads (runs/seventh_pass.rst). The lane's
stages repeat the fourth pass's checksum for checksum, and its whole run
says SIGNOFF PASS with 28 checks (runs/signoff_re_lane_seventh_pass.txt) and
its release run SIGNOFF PASS with 29
(runs/signoff_re_lane_release_seventh_pass.txt). This lane is the one
released. The top's ECO stage gained repeater chains on slow nets and a last
round of threshold-voltage swaps on the final extraction, which puts the
drivers of slow nets and of slow clock nets on faster threshold voltages
(runs/eco_top_clean_build.txt). Its whole run says SIGNOFF OPEN on one clock
pin, u_tsens_if.enable_q at 60.158 ps at TT
(runs/signoff_re_top_seventh_pass.txt), and flat timing missed hold on 8
boundary endpoints into u_lane2's lfin_data by up to 2.4 ps at FF
(runs/flat_timing_seventh_pass.txt). ``make signoff`` now routes the top
before it refreshes the lane abstract, since a clean checkout has no routed
top.

Eighth pass: the top signed off
-------------------------------

Only the top's ECO stage changed, and it ran again on the seventh pass's
build (runs/eighth_pass.rst, runs/eco_top_eighth_pass.txt). The ECO's clock
split now cuts where the longer part is shortest, which gave the far flop a
driver of its own (commit 8839552). Step lanehold puts the flop that
launches a lane input's worst hold path on a slower threshold voltage when
the input has under 15 ps of hold, and step holdvt (commit afb4787) does the
same for any endpoint under 2 ps. Every ECO stage now starts from the flow's
routed level, kept as 5_route_eco_base.odb.

The top's whole run says SIGNOFF PASS with 29 checks
(runs/signoff_re_top_eighth_pass.txt) and its release run SIGNOFF PASS with
30 (runs/signoff_re_top_release_eighth_pass.txt). Flat timing passes, with
boundary hold +4.3 ps at FF (runs/flat_timing_eighth_pass.txt), so its
pending row was removed and signoff/pending is empty. ``make handoff`` wrote
33 files with their manifest (runs/handoff_manifest_eighth_pass.txt).

The released figures come from these builds. The lane's come from the
clean-clone build of the seventh pass (the flow at commit 593c468). The
top's come from that build's routed top with its ECO stage run again at
commit afb4787, judged with the pending rows of commit 1a93043. The one row
left there, flat timing, is the project's own and does not enter sign-off's
verdict. It was removed in commit 97828cd once flat timing passed.

Release 1.0
-----------

Release 1.0 is commit 97828cd. It hands off both levels signed off, the lane
of the seventh pass's clean-clone build and the top of the eighth pass. The
flow at 97828cd is the flow that made them. The lane's stages are unchanged
since commit 593c468, the top's stages before its ECO likewise, and the
top's ECO stage is that of commit afb4787, which ran. The later commits
change records, documents and comments only.

Two make targets changed after the lane was built. ``lane-views`` now
replaces a view only when its content changed (written again from the same
lane, the views equal those the top was built on,
runs/diagnostics_eighth_pass.txt, section 6), and each ECO stage keeps a
copy of the routed level on its first run and starts from it on later ones.

Ninth pass: make signoff from a clean checkout
----------------------------------------------

``make signoff THREADS=14`` ran as one command in a clean clone of commit
6057764 with an empty build folder, in 4 h 17 min with exit status 0
(runs/ninth_pass.rst). The commits between 97828cd and 6057764 change
records, documents and comments only, so this is the release's flow. The
lane's sign-off step says SIGNOFF PASS with 29 checks, setup +26.3 ps and
hold +9.6 ps (runs/signoff_re_lane_ninth_pass.txt). The top's says SIGNOFF
PASS with 30 checks, setup +30.5 ps, hold +4.4 ps at FF and the worst clock
pin at 46.0 ps at TT (runs/signoff_re_top_ninth_pass.txt). Every own check
passes (runs/own_checks_ninth_pass.txt), flat timing among them with
boundary hold +4.3 ps at FF (runs/flat_timing_ninth_pass.txt). The build's
final netlists, DEFs and lane views are byte-identical to the signed-off
layouts (runs/eco_ninth_pass.txt). It therefore gave every figure of the
README's table again, except the lane's mutant draw: 29 of 30, where the
tool set one mutant aside by its own rule and drew another, which the bench
caught.

That run was made without ``--record``, so runs/signoff.csv keeps the eighth
pass's figures, which are the same, and no release run was made on its
build.

Beside it, the lane's three surviving mutants were traced
(runs/mutant_tests_ninth_pass.txt, doc/verification.rst), and the cause of
the boundary-hold gap was measured. The lane's timing views carry no
on-chip-variation derates, which take 10.4 to 13.2 ps of hold at the lane's
inputs at FF and 18.0 to 24.3 ps of setup at SS, so the top reads the lane
inputs' hold 10.6 to 11.6 ps better than flat timing does. Folding the
measured derates into the view was shown to close the gap on the present
layout (runs/diagnostics_ninth_pass.txt, sections 1 and 4), but it is not
built.

Later commits change eco.tcl (its table reads slack from the paths, and two
procs are one), the diagnostic scripts and records. Dry runs show that the
ECO stage's decisions are unchanged (runs/diagnostics_ninth_pass.txt,
sections 2 and 3), and the one-command run was not repeated at the head. CI
on clean clones of b9becf1, cbcc0b7 and 1ce1aa1 passed in about 15 minutes
(runs/ci_ninth_pass.txt).

Tenth pass
----------

Release 1.1 started: the views carry the derates, stages are keyed to the
content of their inputs, the lane's sign-off runs beside the top, ``make
release`` adds the hand-off, and the top's ECO stage has three rounds. The
lane was built again under the keyed flow with release 1.0's layout, its
views were written with the derates, and the command resumed from a fresh
checkout after a stop (runs/tenth_pass.rst). The top is not built on the
new views yet.

Eleventh pass
-------------

The lane was built again from an empty build folder with release 1.0's
layout and passed a recording run and a release run under ``make release``,
which now runs the two apart because sign-off refuses both bars in one run.
The command resumed from a fresh checkout after a stop in the top's
detailed routing. Two faults of the views were found and mended: they were
written at an ideal clock edge, and their check arcs at an ideal data edge,
which on the routed top read up to 98.6 ps of setup at a slow lane input
that flat timing did not see. With the arcs tabled over the data edge, the
lanes' inputs agree with flat timing within 2 ps. The top is being built
again on the mended views (runs/eleventh_pass.rst).


Twelfth pass
------------

The lane's line word of a B skip or B direct MB took its spatial direct
references after the commit had changed the left and D registers; it was
mended and two bench runs cover it. The lane was laid out again: it missed
setup by 6.2 ps after its ECO's reroute and the TT clock slew limit by
1.7 ps. A last ECO round of threshold-voltage swaps mends the setup, and one
clock pin stays 0.35 ps over. The interface notes and the plan's size
figures were completed (runs/twelfth_pass.rst).

Thirteenth pass
---------------

The lane's last clock pin over the TT slew limit hung on a leaf whose far
flops read 65 ps at SS. The lane's ECO now splits slow clock nets in its
first round, and a second round repairs hold on the extraction of the first
round's route, since one split moved an SRAM's clock and left its data pin
14.9 ps short of hold. The lane was built again from its ECO stage and
signed off (SIGNOFF PASS, setup +22.3 ps, hold +9.2 ps, worst clock pin slew
47.8 ps). The top was being rebuilt on its views (runs/thirteenth_pass.rst).

Fourteenth pass
---------------

The same command, from a clean clone of 918a3cb on the same build folder,
kept the head's lane and signed it off again with the same figures, and
built the top on its views from detailed routing into its ECO stage.
The top's detailed routing ended clean; its ECO stage's first round
routed the whole top again (setup +13.5 to +3.7 ps), and the run was ended
in the second round's routing after a DRT-1231 restart, so the top is not
signed off. One of the lane's SRAM clock pins reads 70.3 ps at TT, over the
60 ps that register clock pins are held to; sign-off does not read it
(runs/fourteenth_pass.rst).

Fifteenth pass
--------------

The same command, from a clean clone of 3bfba2c on the same build folder,
ran the top's ECO stage to its end (setup +29.7 ps and hold +5.4 ps after
its last round) and the top's sign-off, which failed two checks: the first
stage of the sensor alarm's synchroniser ends a scan chain, since the
stitcher's test does not follow a flop's input back to a macro's output,
and five repeater inputs are over the slew limit at SS. The second round's
first routing attempt was given the net of the fourteenth pass's DRT-1231
ahead by a script outside the flow, which saved about 1 h 20 min (runs/fifteenth_pass.rst).

Sixteenth pass
--------------

The build folder of the earlier passes was gone, so both levels were built
again from an empty folder with the mends of the fifteenth pass's failures:
the spatial direct references captured with their vectors (58,179 lane
cells instead of 59,545, 53.4% placed), a first-stage test that follows
macro outputs, a BUFx12f in front of every repeater stretch where no cell
may stand, and the ECO in two stages of the build. That lane failed one
sign-off check, rtl, and so did the RTL of the last signed-off lane with
the installed tools: Yosys widened arrays, merged registers into memory
read ports and recoded small state registers, so registers lost their RTL
names. Synthesis now maps arrays word by word beforehand and runs with
-nordff -nofsm, and the check passes on the synthesised netlists of both
levels. The lane and the top were being built again with those settings
when the pass ended (runs/sixteenth_pass.rst).

Seventeenth pass
----------------

Run ``rst_main`` now sends one final decision to an idle lane at each edge
from -6 to 3 of ten more ``rst_n`` pulses per lane and bounds FIN_DROPS's
step, and the four-state reset check reads the registers with a reset
value. Both fail with the lane's ``lfin_drop`` reset removed
(tests/cases/mutants/lfin_drop_no_reset.diff) and pass without it
(runs/mutant_lfin_drop_reset.txt); CI passed on the change
(runs/ci_seventeenth_pass.txt). No RTL, flow or layout changed, and no
layout was built in this pass.

Eighteenth pass
---------------

The build folder was gone again, so the one command started once more on an
empty folder, at ba3d353, whose flow is the head's. Its stages through the
finish stage had the same keys as the sixteenth pass's at cb416da, and the
lane's figures there repeat. This machine routed about 2.2 times slower,
and the lane's first ECO round needed three routing attempts, two of them
stopped by DRT-1231 on a scan flop's SI pin, so the pass ended in the
second ECO round with +30.1 ps of setup and +9.9 ps of hold after the first.
The [[retimed]] entries are now traced register by register to
the Yosys step that removes each (59 bits never read, 5 constant, 5 equal to
another register), and ``make retimed-proofs`` proves the constants and the
pairs. signoff/pending lists the misses of the last finished layouts. A
trial top placed on the routed lane's views passes the floorplan and scan
checks with chain 18 ending elsewhere than the alarm synchroniser
(runs/eighteenth_pass.rst).
