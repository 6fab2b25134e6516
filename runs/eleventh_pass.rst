Eleventh pass: release 1.1, views that follow the edges at their pins
=====================================================================

This pass rebuilt release 1.1 from an empty build folder on a machine about
twice as fast as the tenth pass's. The lane was built and signed off again
under ``make release``, with release 1.0's layout. The top was built on the
lane's new views to its ECO stage. Two faults of the views came to light
on the way and were mended, so the top of this pass is not the release's:
its views change, and the next ``make release`` builds the top again from
its synthesis. Nothing of the top is signed off yet, and every top figure in
the README is still release 1.0's.

The lane
--------

``make lane-eco-stage THREADS=14`` ran in a clean clone of b7c7dc5 with an
empty build folder (/var/cache/aktobe-r12) from 19:05 to 20:39 UTC
(runs/eco_eleventh_pass.txt). Its database checksums equal release 1.0's
from synthesis to 5_3_fillcell, with 654, 107 and 22 hold buffers, the ECO
table's rows (+26.3 ps setup and +9.6 ps hold after the ECO), and a final
netlist and DEF byte-identical to release 1.0's (f189c16f0bd5,
fabd20eae149). Detailed routing took 2,587 s, against 4,278 s in the tenth
pass. The 6_1_fill summary checksum after the ECO stage's finish differs
again (494e198a3a25), as in the tenth pass; it was not traced.

``make release THREADS=14`` in a clean clone of 4eec30c on the same folder
kept every lane stage through the ECO stage, wrote the views, and ran the
lane's sign-off beside the top's build (runs/signoff_re_lane_eleventh_pass.txt):

- the recording run (``--record``): SIGNOFF PASS, 28 checks, 13 figures
  written to runs/signoff.csv, which did not change, since they equal
  release 1.0's;
- the release run (``--release``): SIGNOFF PASS, 29 checks, the record
  check 15 of 15 items;
- setup +26.3 ps, hold +9.6 ps, 30.77 mW, both runs.

Mutant 15 (rtl/re_lane_pkg.sv:122, a case match stuck at 0 in u_nbr.lst)
survived the recording run and was killed in the release run. The cause
was not traced; the recording run shared the cores with the top's build.
The lane's sign-off ran once more in ``make release`` of 2ea1dee, beside
the top's rebuild: SIGNOFF PASS in the recording run (28 checks) and the
release run (29), the same figures, and mutant 15 killed in both (same
record).

The first ``make release`` (clone of dd21775) had asked sign-off for both
bars at once, ``--release --record``, which sign-off refuses ("CI and
releases compare figures with the record; write it in a run of your own").
``make release`` now runs a recording run and then a release run of each
level (944b714).

The views' clock edge
---------------------

The views were written at an ideal edge on the clock port, since the
driving cell is left out so that write_timing_model does not add its delay
to every arc. The block's first clock buffer is then faster than in any
parent: a BUFx24 at SS takes 25.0 ps at an ideal edge and 31.9 ps at 18 ps
(runs/view_edge_eleventh_pass.txt). write_views.tcl now sets the edge on
the clock ports (VIEW_CLOCK_EDGE): for the lane's views for the top, the
edge that the top's tree delivers at the lanes' pins (18.5, 15.5 and 12.5 ps
at SS, TT and FF, from runs/lane_pin_clock_fifth_pass.txt; the typical edge
was not measured); for the hand-off views, the edge of the specification's
port driver, which a probe session measures on the routed database. On the
routed lane this moves every arc by the first clock buffer's change
(runs/view_edge_eleventh_pass.txt):

.. list-table:: Lane arcs, views at the top's edge minus views at an ideal edge (ps)
   :header-rows: 1

   * - Corner
     - Clock to output
     - Hold
     - Setup
   * - SS (18.5 ps)
     - +5.43
     - +5.70
     - -5.16
   * - FF (12.5 ps)
     - +2.73
     - +2.81
     - -2.60

The top of this pass was built on these views. Its tree stage inserted
1,228 hold buffers, against 2,575 in release 1.0 and 2,594 in the tenth
pass; global routing added 216 (release 1.0: 213). The later clock-to-output
arcs give the paths from the lanes' outputs 2.7 ps more hold at FF, which is
a likely reason, not traced.

The views' data edges
---------------------

The routed top before its ECO stage was timed against flat timing in both
modes, with the flow's SPEFs, outside the make target
(runs/boundary_eleventh_pass.txt). Two faults showed.

First, flat_timing.tcl found no lane pin for the 16 scan outputs, whose net
inside the lane has another name than the port, and failed the run: the
mapping that the tenth pass added had not run on a real top. It now takes
the lane's pin from the net of the neighbouring point outside the lane.

Second, the lanes' inputs read up to 98.6 ps more setup at SS and up to
82.2 ps less hold at FF in the views than in flat timing. write_timing_model
writes one check value, timed from an ideal edge at the input, while in the
top a lane input can see a slow edge: u_lane0/stg_rd_data[11] arrives at
245 ps from an INVx1, and the lane's first hold buffer takes 185.7 ps to
pass it. view_derates.tcl now times every check arc with the derates at
each edge of VIEW_INPUT_SLEWS as well, and the fold writes the arc as a table
over the constrained pin's transition. With those views:

.. list-table:: Views minus flat timing at the lane pins (ps), routed top before its ECO stage
   :header-rows: 1

   * - Check
     - Scalar arcs, ideal edge
     - Arcs tabled over the edge
   * - setup at SS, inputs
     - +6.7 to +98.6
     - +0.7 to +2.0
   * - hold at FF, inputs
     - -82.2 to -2.2
     - -21.1 to +1.9 (-0.7 to +1.9 without the scan inputs)
   * - setup at SS, outputs
     - -2.4 to +9.2
     - -25.0 to +9.2
   * - hold at FF, outputs
     - -14.2 to +1.7
     - -14.2 to +21.9

Two groups still differed by more than 2 ps:

- The scan inputs and outputs run between a top port and a lane pin. Their
  budgets refer to the register nearest the clock's mean arrival, and the
  two sessions pick different ones: the flat session a register inside
  u_lane0 (614.95 ps at SS), the view session u_merge.in_data[73]
  (591.68 ps). The data arrival at u_lane2/scan_out[2] agrees within
  1.5 ps. flat_timing.tcl now records for each such path what that
  reference adds to its slack, and boundary_compare.py compares the slacks
  less it. A third run with that record puts every lane input within 2 ps,
  the scan inputs included: setup at SS +0.7 to +2.0 ps, hold at FF -0.8 to
  +1.9 ps, and every scan output as well (runs/boundary_eleventh_pass.txt).
  That run's script still carried the setup sign on hold rows, applied by
  hand in the record; the mended script has not run on the design.
- Heavily loaded lane outputs, the staging address stg_rd_addr above all,
  read up to 14.2 ps less hold at FF and up to 9.2 ps more setup at SS in
  the views (8 pins at SS, 10 at FF). Not traced; the views' output tables
  are indexed by the net's total capacitance, while flat timing sees the
  routed net's resistance. ``make boundary-timing`` fails on them.

Resume after a stop in detailed routing
---------------------------------------

The plans, the rebase and the stage lines below are in
runs/resume_eleventh_pass.txt.

The first ``make release`` (clone of dd21775, 20:42 UTC) was stopped at
21:12, seven minutes into the top's detailed routing. The same command in a
fresh clone of 4eec30c, started at 21:12 on the same build folder, moved 216
files to the present, kept every lane stage and the top's synthesis,
floorplan, placement, tree and global routing, and began again at detailed
routing. The lane's sign-off, which the first start had failed on the
refused flags, ran again beside it with the new recipe.

A one-line change to flow/scripts/clock_trunk_top.tcl, planned with ``make
stage-status`` in a clone of 4eec30c on the same folder, keeps the lane's
layout and views and the top through placement, and redoes the top from its
tree stage. It also planned the lane's sign-off again, because the sign-off
stages took every project file into their keys. They now take only what
sign-off reads (662bf98), so that a flow script reaches them only through
the databases; this has not been shown on a build, since no sign-off record
under the new keys exists yet.

Open
----

- The top on the mended views: ``make release`` started again at 23:08 in
  a clean clone of 2ea1dee. It wrote the lane's views with the edge tables
  and rebuilt the top from synthesis; the tree stage inserted 2,481 hold
  buffers and global routing 309 (release 1.0: 2,575 and 213), with no
  overflow and +4.34 ps of setup at global route (runs/eco_eleventh_pass.txt),
  and detailed routing began after it. Its ECO stage, its recording and
  release runs, ``make boundary-timing``, ``make view-budget`` and the
  hand-off had not run when this record was written. The lane's sign-off
  ran again beside it under the narrowed keys. The first top of this pass
  ran its ECO stage's first round on the earlier views.
- The loaded lane outputs in the boundary comparison (above).
- VIEW_INPUT_SLEWS tables each check arc over eight edges, 5 to 640 ps.
  Of the view writer's new guards, an unset clock edge, a missing corner, a
  failed probe, a single input edge and edges out of order were seen to
  stop it (FLW 1035, 1041, 1037, 1042, 1043;
  runs/view_edge_eleventh_pass.txt); no clock on a port, a probe that
  names too few ports or no edge, and a check arc not timed at an edge
  (FLW 1036, 1038, 1039, 1044) were not.
