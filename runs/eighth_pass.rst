Eighth pass: the top's ECO stage at the causes of its last misses
=================================================================

The seventh pass left the top with one clock pin over the limit and flat
timing with 8 boundary endpoints short of hold at FF. This pass changes
only the top's ECO stage and runs it again on the seventh pass's
clean-clone build, whose lane (signed off) and routed top before the ECO
it keeps: ``make top-eco-stage THREADS=14`` in that clone, at the commits
named below. Every ECO stage now starts from the routed level that the
flow made (the Makefile keeps a copy of it, 5_route_eco_base.odb, and puts
it back on a later run), so this run began from the same routed top as the
seventh pass's ECO: its first table row, setup +22.6 ps, hold -7.5 ps and
22 slew pins, is that pass's row again. The copy was made once from the
build's 5_3_fillcell.odb, which the flow's route stage copies to
5_route.odb; the lane's copy likewise, and its checksum equals the lane's
database before its ECO (runs/diagnostics_eighth_pass.txt, section 9).

The clock pin
-------------

Cause (runs/diagnostics_eighth_pass.txt, section 1): the sens_clk leaf net
had eleven sinks, ten within 20 um of each other and u_tsens_if.enable_q
98 um east of them. The ECO's split cut it at the median along its longer
side, so one half kept five capture flops and enable_q, and its driver
stood at their centre, 81 um from enable_q. Fix (commit 8839552): the cut
falls where the longer of the two parts is shortest along that side
(flow/scripts/clock_split.tcl, cut span, used by the ECO's split only; the
tree stage keeps the median cut), so the net split 10 and 1 and enable_q got
a driver of its own beside it. Sign-off's clocks check then passes with
the worst clock pin at 46.0 ps at TT, a reset synchroniser's flop
(runs/eco_top_eighth_pass.txt). The long wire now runs to the new driver's
input, which reads 100.4 ps at SS; sign-off's clock slew limit is on
registers' clock pins, and the electrical check passes it against
Liberty's limit. A clone placed halfway would halve both wires; it was not
tried.

Boundary hold
-------------

Cause (section 2): the top times a lane input against the lane's fast
view, whose hold requirement at u_lane2's lfin_data[7] is 115.37 ps after
the lane's clock pin; flat timing reaches the capture flop 175.4 ps after
that pin and reads the path 11.25 ps worse (+8.87 ps against -2.38 ps). The
views are written one corner a session, without the ports' driving cell,
at an ideal transition on the lane's clock pin, where the top delivers
12.8 ps at FF. Over the lfin_data pins of u_lane2 and u_lane1 the gap is
10.6 to 11.6 ps. After the release runs, two views written for the test
(section 8) showed that the ideal edge moves every hold arc by only 2.7 ps,
and that write_timing_model leaves the on-chip-variation derates out of the
view (it writes the same file with and without them); flat timing puts 5%
on the lane's own clock and data paths, about 11.5 ps at that pin. The
missing derates are likely the larger part of the gap. The fix at its cause
would be views that carry the derates; it needs the top built again on new
views and was not made. Fix (commit 8839552): the top's last ECO round gives the
flop that launches the worst hold path of every lane input under 15 ps at
FF the next slower threshold voltage (step lanehold), unless that flop has
under 50 ps of setup slack. In a trial on the seventh pass's final top, L
to R on the launching SDFHx1 flops raised those pins' hold by 6.3 to
6.9 ps (section 3); their setup slack is about 800 ps.

The first run and the second
----------------------------

The first run of the stage (commit 8839552, runs/eco_top_eighth_pass.txt)
split the net 10 and 1, built the same 159 repeaters on 81 nets and 107
hold buffers as the seventh pass, and routed every net again to 0
violations. Its reroute left one hold endpoint short at FF,
u_tsens_if.capture_q[8]/SI at -4.9 ps (a scan hop in the sens_clk domain,
beside the split net); the last round swapped 7 clock drivers, 26 signal
drivers and 10 launching flops of u_lane2's lfin_data, and left it at
-3.2 ps. Sign-off's partial run agreed: clocks pass, electrical passes,
hold -3.246 ps at FF on that endpoint alone. The last round therefore got
a second hold step (commit afb4787): any endpoint under 2 ps gets its
launching flop on a slower threshold voltage (step holdvt). A dry run on
that database took the endpoint from -3.25 to +5.06 ps (section 7).

The second run (commit afb4787, runs/eco_top_eighth_pass.txt) repeats the
first one exactly up to the last round (the same table rows, the same 11,148
router violations at the first iteration and 0 at the end); the last round
then adds the holdvt swap:

.. code-block:: text

   pass                                           setup ps    hold ps       TNS ps   slew    cap
   routed and extracted, before the ECO               22.6       -7.5          0.0     22      0
   repaired, wire-load models on changed nets         22.6        8.0          0.0      0      0
   routed and extracted after the ECO                 22.8       -4.9          0.0      0      0
   final: routed and extracted, before the ECO        22.8       -4.9          0.0      0      0
   final: routed and extracted after the ECO          30.5        4.4          0.0      0      0

(The table's row inside the last round, after the swaps and before the
finish stage, reads a setup figure that no extraction shows, -1,373.3 ps
here and -20,503.5 ps in the first run; the extracted rows and sign-off
agree with each other. It is listed in the record and was not traced.)

Sign-off
--------

The top's pending row for clocks was removed (commit 1a93043) once
sign-off's partial run on slack, clocks and electrical passed all three.
The top's whole run, ``signoff run signoff/re_top.toml -j 8 --record``
(33 minutes), says SIGNOFF PASS with 29 checks
(runs/signoff_re_top_eighth_pass.txt): setup +30.5 ps at SS (a scan hop
through a lock-up latch), hold +4.4 ps at FF and +17.5 ps at SS, worst clock
pin 46.0 ps at TT, port skew 33.4 ps at SS against 55.6 ps, worst slew
304.3 ps at SS against 320 ps, IR 1.58% (VDD) and 1.66% (VSS) at u_lane2,
power 165.9 mW, mutants 26 of 30 and 18 of 20, LVS and routing clean, DRC
clean on 292 windows. The release run beside it,
``signoff run signoff/re_top.toml --release -j 6``, says SIGNOFF PASS with
30 checks (runs/signoff_re_top_release_eighth_pass.txt). The lane is the
seventh pass's, unchanged, with its whole run SIGNOFF PASS (28 checks) and
release run SIGNOFF PASS (29 checks) of that pass.

Own checks and hand-off
-----------------------

``make own-checks THREADS=8`` on these layouts passes every check
(runs/own_checks_eighth_pass.txt): the four-state reset run, scan shift
through all 4 lane chains and all 20 top chains, the final-layout checks
(lane placement utilisation 53.7%, routed 57.6%; SLVT 19.4% in the lane and
5.8% in the top; channels 11.976 and 11.070 um; sensor halo), the clock
report, the drop at the sensor's supply pins (0.038% and 0.052%), and flat
timing in both modes at SS and FF (runs/flat_timing_eighth_pass.txt):
setup +14.5 ps at SS in func, boundary hold +4.3 ps at FF against -2.4 ps
on the seventh pass's layouts, hold inside each lane as alone. The flat
timing pending row was therefore removed, and signoff/pending is empty.
``make handoff`` wrote the 33 files of both levels and the sensor with
their manifest (runs/handoff_manifest_eighth_pass.txt), and
runs/re_top_final.png is this top.

What this pass did not do
-------------------------

``make signoff`` has still not run as one command from a clean checkout.
This pass ran ``make top-eco-stage`` and the sign-off runs of the top on
the seventh pass's clean-clone build, whose lane and routed top it kept;
the flow of every stage before the top's ECO is unchanged since that build
(commit 593c468). With ``lane-views`` now replacing only views whose content
changed, and every ECO stage starting from the flow's routed level, a
second ``make signoff`` on a finished build in the same checkout is meant
to run only the ECO stages and the sign-off runs again; that was not tried.
A fresh checkout is newer than every result, so there the flow's
date-based stages all run again.
The lane's mutant survivors (29, 30 and 105) were not traced.
