Fourteenth pass: the top on the head's lane
===========================================

The thirteenth pass signed off the head's lane and left its top in detailed
routing. This pass runs the same command again on the same build folder,
so that the top is built on that lane's views, goes through its ECO stage
and is signed off, and the own checks run on both layouts.

The command
-----------

``make signoff THREADS=14 SIGNOFF_RECORD=1`` in a clean clone of commit
918a3cb on the thirteenth pass's build folder (/var/cache/aktobe-r13),
(make log /var/cache/aktobe-logs/r17.log; excerpts and the logs' times in
runs/top_build_fourteenth_pass.txt). Between cc166e4 and 918a3cb only
documents, records, one comment in the lane's config and the diagnostic
probes changed. The stage keys kept the lane through its views
(da5055947273) and the top through global routing (40fc8a81240b), both
built by the thirteenth pass's run at cc166e4. They redid the rest:

- the lane's sign-off, since runs/signoff.csv and the config's comment
  changed (the layout stayed the same);
- the top's detailed routing (1 h 58 min), abstract, finish, ECO stage and
  sign-off;
- the own checks.

Lane sign-off
-------------

``signoff run signoff/re_lane.toml -j 4 --record`` beside the top's
detailed routing, 3,389 s (runs/signoff_re_lane_fourteenth_pass.txt)::

   SIGNOFF PASS re_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure is the thirteenth pass's run on the same layout: setup
+22.3 ps at SS, hold +9.2 ps at FF and +24.5 ps at SS, worst clock pin slew
47.8 ps, port skew 17.3 ps, bench 9 of 9, gatesim 12 of 12, lines 99.25%,
branches 99.29%, mutants 93.3% and 95% with the same three survivors,
IR drop 0.41%, 30.89 mW. The run wrote the same lane rows of
runs/signoff.csv.

Top
---

The top's detailed routing on the lane's views (5_2_route) ended with 0
violations after 8 iterations (11,233 after the first), 378,413 um of wire,
in 1 h 58 min beside the lane's sign-off. Its hold repair before routing
inserted 2,604 hold buffers at the tree and 164 at global routing, which
had no overflow (runs/top_build_fourteenth_pass.txt).

Its ECO stage (runs/eco_fourteenth_pass.txt), three rounds:

- first round, on the routed extraction: +13.5 ps of setup, -4.9 ps of
  hold, 40 slew misses; no clock net was split and no clock driver
  swapped (the top's thresholds, ECO_CLOCK_SPLIT_PS = 55 and
  ECO_CLOCK_VT_PS = 60, in flow/re_top/config.mk). It added 48 buffers on 47
  nets for slew, and routed the whole top again from its guides
  (ECO_REROUTE all, 29,498 nets; the round's repair log was last written
  at 23:59 UTC and its routing log at 01:43, so about 1 h 45 min). After
  it: +3.7 ps of setup, -4.8 ps of hold, 15 slew misses.
- second round, on that extraction: 78 repeaters on 51 nets, 1 buffer for
  slew and 100 hold buffers (111 endpoints short); +3.7 and +8.1 ps with
  wire-load models on the changed nets; 1,626 nets to route again (328
  changed, 1,298 beside 179 new or moved cells). Its detailed routing
  began after 01:57 UTC (the round's repair log): 6,189, 964, 848 and 14
  violations after its first four passes, then, at 03:19 UTC (its routing
  log), DRT-1231 (no access point)
  at u_intake.gen_lane[0].entry1[12]$_DFF_P_/SE, a scan-enable pin
  (net6149; whether the round had changed that net was not checked). The ECO's route script then
  destroys that net's wires too and starts the detailed routing again,
  as it did for the lane's second round in the thirteenth pass, whose
  DRT-1231 was also at a flop's scan-enable pin.

The run was ended in that second attempt. The last round, the top's
sign-off and the own checks did not run, and no top of the head is signed
off. The stage keys keep the top through its finish stage; the next run of
the same command starts the ECO stage again from its first round.

SRAM clock pins
---------------

On the signed-off lane, probe_clock_net.tcl with the TT libraries
(runs/probe_thirteenth_pass.txt) read the six SRAMs' clock pins at 32.2 to
51.2 ps, except u_nbr.gen_line[5].u_line.u_mem/clk at 70.3 ps (73.5 ps at
SS). Sign-off's own TT session gives the same six figures, and its clock
slew item counts 7,988 of the tree's 7,994 clock pins and names 47.8 ps as
its worst, so the six it leaves out are the SRAM pins
(runs/signoff_re_lane_fourteenth_pass.txt, its last lines). Why it leaves
macro clock pins out is not stated in its help. That pin sits at the far end of the clone that the lane's ECO split
from clknet_leaf_65_clk_regs, 28 um from its driver (40 um along x and y). It meets the SRAM's
Liberty limit (sign-off's electrical check), but it is over the 60 ps that
register clock pins are held to at TT. It is listed as open.

Weaknesses
----------

- The top's ECO stage is one stage of make signoff: a stop inside it
  loses every finished round, and the next run starts its first round
  again. Here its first round's full reroute took about 1 h 45 min and the
  second round's reroute of 1,626 nets about 1 h 20 min before DRT-1231. Making each round a
  stage of its own would keep finished rounds; it changes the stage's key,
  which a rebuild of the ECO stage does not mind.
- The first round's reroute cost setup: +13.5 ps before it, +3.7 ps after
  it in the flow's extraction, with 15 slew misses back (40 before the
  round's repair). The cause was not traced.
- Both second rounds so far met DRT-1231 at a flop's scan-enable pin after
  most of an hour of routing, and each retry routes again from the start.
  Destroying the scan-enable nets' wires ahead of the first attempt was not
  tried.
- The lane's SRAM clock pin above is over the register clock pins' limit
  and no check of the project or of sign-off reads it.
