Tenth pass: release 1.1 under way
=================================

This pass starts release 1.1. The timing views now carry the constraints'
derates, every stage is kept while the content of its inputs is unchanged,
the lane's sign-off runs beside the top's build, ``make release`` adds the
hand-off, and the top's ECO stage runs in three rounds. The lane was built
again under the new flow and its layout is release 1.0's, with new views.
The top is not built yet, so nothing of release 1.1 is signed off, and every
figure in the README is still release 1.0's.

The lane under the keyed flow
-----------------------------

``make signoff THREADS=14`` ran in a clean clone of commit 43d53e7 with an
empty build folder from 15:07 UTC, and was stopped at 17:58 in the top's
placement (runs/eco_tenth_pass.txt). The lane's database checksums equal
release 1.0's build from synthesis to 5_3_fillcell, its hold buffers are
the same (654, 107 and 22), its ECO table repeats the release's rows
(setup +26.3 ps, hold +9.6 ps after the ECO), and its final netlist and
DEF are byte-identical (f189c16f0bd5, fabd20eae149). The 6_1_fill summary
line after the ECO stage's finish reads dfa476989484 where the ninth pass
read 9b558218e7ba; with the netlist and DEF equal, this was not traced. The
lane's detailed routing took 71 minutes (4,278 s) on this machine, against 36
in the ninth pass.

Derates in the views
--------------------

The lane's views were written from that layout with the derates folded in.
Every corner moves 604 arcs: 174 setup, 174 hold and 256 clock-to-output.

.. list-table:: Shift of the lane's arcs (ps)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output
   * - SS
     - +16.5 to +24.3
     - +16.9 to +24.6
     - 0.0
   * - TT
     - +12.4 to +17.3
     - +12.8 to +17.7
     - 0.0
   * - FF
     - +10.1 to +13.6
     - +10.4 to +14.0
     - -8.2 to -13.8

The hold shifts at FF agree with what release 1.0's diagnostic measured
per input (10.4 to 13.2 ps, runs/diagnostics_ninth_pass.txt), now per rise
and fall. The setup shifts at SS agree with its 18.0 to 24.3 ps. The slow
and typical clock-to-output arcs do not move, because every output path is
made of cells and wires that the parent derates by the same 5%. The fast
view's arcs come 8.2 to 13.8 ps earlier: the underated model takes the
latest arrival at an output, and the early arrival of the same output is
shorter by the derate and by the spread between its min and max delays
(ldec_data[21] falling: 221.2 ps early against 246.6 ps underated late).
Release 1.0's fast view therefore also read the hold of paths from the
lanes' outputs optimistic, by about 8 to 13 ps once the top's 0.95 early
derate is applied; flat timing, which the own checks run, covered it
(boundary hold +4.3 ps at FF, runs/flat_timing_ninth_pass.txt). The top
built on these views sees it in its own timing.

Before the routed lane existed, the fold ran on the lane's placed database
with ideal clocks (shifts of 0.4 to 2.4 ps at FF, runs/eco_tenth_pass.txt). That first run wrote its
views under the name of an input port, because the derate script reused the
view writer's variable for the design's name; the script was fixed before
it was committed.

Resume after a stop
-------------------

The command was stopped in the top's placement and started again in a
fresh clone of 341fec6 (a documents-only commit later) on the same build
folder. It moved the build's 737 files to the present, kept every lane
stage through the views, and the top's synthesis and floorplan, and began
again at the top's placement. The lane's sign-off, which had not finished,
started again beside it. ``make stage-status`` in another fresh clone with
one comment line of flow/scripts/grt_pre.tcl changed keeps the lane through
the tree stage and redoes it from global routing on. A stop in the top's
detailed routing, and a one-line change to a script of the top alone, have
not been shown yet: the top has not reached them.

Runs that failed or were stopped
--------------------------------

- The first lane build, at 12:35 in the working tree, ended at 13:05 when a
  second ``make`` in the same build folder, with the stage keys then being
  written, moved its files forward and started the lane's stages again.
  Two runs in one build folder upset each other through the rebase, which
  the keyed flow does not guard against.
- Between about 13:34 and 14:31 a self-test of the stage keys in /tmp
  started itself recursively (about 1,780 processes and 22 GB of memory,
  runs/eco_tenth_pass.txt), through the make database read that computes a
  key; stages.py now stops when called from
  inside that read. The machine's stage times before 14:31 are slower for
  it.
- A lane build in a clone with release 1.0's Makefile reached detailed
  routing and was stopped at 15:33, to leave the cores to the keyed run.

What is open
------------

The top on the new views: its build, its three-round ECO stage with the
counts against release 1.0's (2,575, 213 and 107 hold buffers, 11 flops on
a slower threshold voltage), its sign-off, ``make boundary-timing`` on it,
the check of re_top's views with the specification's port budgets, the
release runs and the hand-off. The second round's incremental route has not
run at the top, where such routes stopped on DRT-1231 in the fifth and
sixth passes.
