Eighteenth pass: the head's lane rebuilt through its ECO stage
==============================================================

The build folder of the sixteenth pass was gone again, so the head was laid
out once more from an empty folder. This machine routes about 2.2 times
slower than the one of the sixteenth pass, so the pass reached the lane's
ECO stage and no further. The lane's [[retimed]] entries were traced
register by register while it ran.

The build
---------

``make signoff THREADS=14 SIGNOFF_RECORD=1`` ran in a clean clone of
ba3d353 on the empty build folder /var/cache/aktobe-r24 from 01:27 UTC
(runs/lane_build_eighteenth_pass.txt). Its stage keys equal those that the
sixteenth pass recorded at cb416da from synthesis through the finish stage
(cf00d0283bef to 94b0b886d6f9), so those stages ran on the same inputs.
Their figures match where both records have them: 58,198 cells from
synthesis, 802 and 202 hold buffers at the tree and global route, 21,290,
3,507 and 2,769 violations after the first three routing passes, and -8.7
ps of setup and +3.5 ps of hold on the routed extraction. The databases
were not compared byte by byte, since the sixteenth pass's are gone.

.. list-table::
   :header-rows: 1

   * - Step
     - Sixteenth pass (cb416da)
     - This pass
   * - detailed route
     - 42 min
     - 1 h 32 min
   * - ECO, first round's routing
     - not finished
     - three attempts, 43, 52 and 63 min by the logs' times

The commits after ba3d353 change the sign-off configuration, the pending
list, the stage table's groups, the CI target and documents, but no input
of a flow stage. ``make stage-status THREADS=14`` in a clean clone of
bae61c1 on this build folder keeps every lane stage that the build
recorded, synthesis through lane-eco-first (e6495fcbda91), and redoes
lane-eco-second and what follows it.

Two figures of the sixteenth pass's record
------------------------------------------

**Global route's clock slack of 1.187.** The line comes from ORFS's
write_ref_sdc.tcl, which prints the worst setup slack in the SDC's time
unit, ps on ASAP7 (the line before it reads ``clock clk period
1111.000000``). The lane thus had +1.2 ps of setup at global route, not
+1.187 ns.

**802 hold buffers at the tree.** The tree step's repair found 904 hold
endpoints. The worst are the line SRAMs' write data pins
(u_nbr.gen_line[5].u_line.u_mem/wd_in[5] at -70.3 ps), which the
platform's fakeram7_128x64 Liberty gives 50 ps of hold, and the lane's
input registers of the staging read data (u_fetch.rd_data_q, loaded from
the stg_rd_data port). How the 802 buffers divide among endpoint groups
was not counted. Why the first lane of the sixteenth pass (8faa779)
needed only 11 there was not traced.

The lane's ECO stage
--------------------

The first round read the routed lane at -8.7 ps of setup and +3.5 ps of
hold, as in the sixteenth pass. It put the leaf driver of
clknet_leaf_54_clk_regs (124.4 ps at its pins) on SLVT, repaired 7 slew
misses, 17 setup and 47 hold endpoints (38 hold buffers) and read +7.3 ps
and +10.1 ps with wire-load models on the changed nets. It routed 1,513
nets again (128 changed, 1,385 beside 66 new or moved cells).

The first routing attempt stopped at the start of its third pass with
``[ERROR DRT-1231] Pin u_pred.gen_slot\[4\].mv\[89\]$_DFF_P_/SI does not
have access point``. The route loop named the pin's net (_004703_) in
eco_access.nets and started the second attempt from the same repaired
database with that net's wires destroyed too. The flop stands among the
BUFx24 drivers of u_pred's gated clock branches. One of its other nets was
routed again, but the flop lay outside the reach around the new and moved
cells, so its SI net kept its wires. Of the ten pins that DRT-1231 stopped
on in the records since the third pass, at both levels, nine are a scan
flop's SI or SE pin and one a D pin (u_intake.gen_lane[3].work[27], fifth
pass). Nine are named; the thirteenth pass's record gives its pin only as a
scan-enable pin. Why those pins lose their
access points was not found.

The second attempt stopped in the same pass on
``u_fetch.gen_slot\[0\].w1\[14\]$_DFF_P_/SI`` (net _006630_). The third,
with both nets' wires destroyed, routed clean (7,116, 931, 747, 11 and 0
violations after its passes). After the finish stage the round's table row
reads **+30.1 ps of setup and +9.9 ps of hold** on the routed extraction,
with no slew or capacitance miss, and the stage was recorded
(e6495fcbda91). The first round was the last attempt that the route loop
allows (ECO_ROUTE_ATTEMPTS = 3).

.. list-table::
   :header-rows: 1

   * - Row of reports/.../eco.rpt
     - Setup (ps)
     - Hold (ps)
   * - first: routed and extracted, before the ECO
     - -8.7
     - +3.5
   * - first: repaired, wire-load models on changed nets
     - +7.3
     - +10.1
   * - first: routed and extracted after the ECO
     - +30.1
     - +9.9
   * - second: repaired, wire-load models on changed nets
     - +30.1
     - +10.1

The second round found one hold endpoint, inserted one HB4xp67 and put 28
nets up for routing (2 changed, 26 beside the new cell). Its route was
running when the pass ended, so lane-eco-second is not recorded and the
next run of the command starts again from the first round's result.
runs/re_lane_eco_first_eighteenth_pass.png shows the lane after the first
round.

The lane's [[retimed]] registers
-------------------------------

The rtl check's 69 registers without a partner were traced in the flow's
own synthesis log, run again with Yosys's debug messages on a clone of
ba3d353 (the netlist came out byte-identical, runs/retimed_registers.txt).
59 bits are never read in operation: contexts 20 and 35, which only the
last intra 16x16 suffix bins use, entries 28 and 29 of the three banks
that do not price sub_mb_type, and the colZeroFlag of 8x8 block 0. abc
drops their last structural readers and opt_clean removes them. Five bits
have no reset and are only ever loaded with 1, and opt_dff ties them to 1.
Five are equal to another register of the cost unit's step best and are
merged by opt_merge. signoff/re_lane.toml now has one [[retimed]] entry for
each cause with its reason, and sign-off's rtl check passes with them on
the synthesised lane (7 of 7). ``make retimed-proofs`` proves the constants
and the equal pairs by induction on re_lane_cost and is in CI; it fails on
a false claim under a true claim's name and on a true claim under a false
claim's name. 70 more flops that no price reads stay in the lane
(gen_bank[0..2].regs[26..27] and committed[4], [5], [16] and [17]).

A trial top on the lane's routed views
--------------------------------------

Beside the build, on one thread, a trial top was built from a clean clone
of 2755f34 in its own build folder (/var/cache/aktobe-trial25). Its lane
views were written from a copy of the build's routed lane before the ECO
(6_final of the finish stage), so it is not a stage of the build.
``make top-synth``, ``top-floorplan``, ``top-place``, ``top-cts`` and
``top-orfs-grt`` ran with THREADS=1 (runs/top_trial_eighteenth_pass.txt):

- synthesis: 21,992 cells, as in the sixteenth pass;
- the floorplan check on the placed top passes. The stitcher made chains
  16 to 19 of 3,283, 3,284, 1,055 and 33 flops, chain 18 ends on
  gen_mb_events[3].u_mb_events.ack, and the alarm synchroniser's first
  stage drives only its second stage (through one gate, _32587_) and the
  next flop's SI pin;
- the tree step's hold repair found 2,794 endpoints, the worst -77.6 ps at
  the flops that register the top's inputs (u_fin.in_data,
  u_intake.in_beat), and inserted 3,032 hold buffers;
- global route: no overflow and 194 hold buffers. The setup repair found
  three endpoints and ended at -40.9 ps on u_lane2/scan_in[0]; read again
  from 5_1_grt.odb, scan_in[0] is at -42.5 ps and scan_in[2] at -1.3 ps.
  These are scan paths into the lane, which the flow's SDC times with
  scan_en free, against the lane's views before its ECO. At one thread
  global placement took 8 min 37 s, the tree 7 min 31 s and global route
  47 min. runs/re_top_place_eighteenth_pass.png shows the placed top.

What was not done
-----------------

- The lane's second and last ECO rounds, its views, its sign-off, the top's
  build and sign-off and the own checks did not run on the head's layout in
  this pass.
- No change was made for DRT-1231. Destroying the wires of every net on a
  scan flop's SI or SE pin ahead of the route would cover nine of the ten
  pins seen. For the scan flops within 3 um of a cell on a rerouted net,
  that is 6,570 nets more than the 1,513 that the lane's first round
  routed. It changes the ECO scripts, and so every ECO stage
  of both levels, and was not tried.
- No release run was made.
