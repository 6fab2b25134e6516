Sixth pass: the top's ECO stage
===============================

The lane and the top's layout up to routing are those of the fifth pass
(runs/fifth_pass.rst). This pass works on the ECO stage that repairs the
routed top, and on the functional mode's scan inputs in flat timing.

Why the ECO's route stopped
---------------------------

In the fifth pass every incremental ECO route stopped with DRT-1231 at the
start of the router's third iteration, on u_stage3.stg_rd_data[28]/SI, and a
retry in the same session then held 1,338 spacing markers. The retries began
with 2,735, 3,404 and 4,074 violations: each began with the one before's
~670 left-over violations added, so a detailed_route stopped by an error
leaves its shapes in the session. The ECO stage now writes its repaired
database (5_route_eco_in.odb) and routes it in sessions of their own
(eco_route.tcl); a DRT-1231 names nets whose wires the next attempt destroys
as well.

The pin itself has no new or moved cell within 6 um in its row (compared
between the databases before and after the repair;
runs/diagnostics_sixth_pass.txt). The router raises
DRT-1231 when none of a pin's access points lies in the worker's box
(FlexDRWorker::initNet_term_helper). A likely cause, not proven, is that the
ECO session computes access points again and old wires end on points that
are no longer among them; the flow's own route, which has no old wire, met
none. The first incremental attempt of this pass, with the wires of 1,334
nets beside the 151 new or moved cells destroyed too, stopped on the same pin
at the same iteration (6,310 and then 897 violations). The stage therefore
routes the whole top again from the guides (ECO_REROUTE = all), in 52.6
minutes at 14 threads, as long as the flow's own route.

Round 1
-------

Round 1 also buffered the lanes' pins. The top delivered up to 380 ps of
transition at a lane input (u_lane2's scan_in), which its own timing does
not check: the lane's views are scalar arcs at an ideal input transition.
Inputs over 60 ps at SS get a BUFx4f 2 um outside the lane's edge (107
pins); the scan inputs are left as they are, because the view gives a
buffer there no credit for its sharper edge and u_lane2's scan inputs are the
top's tightest functional paths (-36 ps on placement estimates with a buffer
at each pin, against +6 without; runs/diagnostics_sixth_pass.txt). repair_design leaves nets that a lane
drives as they are: u_lane2/ldec_data[49] and [51] drove 250 um to u_merge
and read 812 and 782 ps there (runs/diagnostics_sixth_pass.txt); each now
has a buffer outside the lane.

The route converged (11,784, 1,553, 1,267, 40, 7, 7 and 0 violations), but
the finished top read hold -1.6 ps at FF, 79 slew and 23 capacitance misses
(runs/eco_top_sixth_pass.txt). The misses are on the 55 repeaters that round
1's repair_design inserted (wire9309 to wire9363), and 53 of them are
HB1xp67 delay cells: eco.tcl freed the kit's delay cells for the hold repair
before repair_design rather than before the hold repair alone, so
repair_design took them as buffers. The resizer also times the nets it
changes with wire-load models when a SPEF is read and no estimate
(EST-0027); an estimate read before the SPEF stops the repair with EST-0104
(inconsistent parasitics state), so the stage keeps the wire-load models and
the extracted row after the finish stage is its figure. Routing everything
again also moved wires that the ECO did not touch: the south trunk net
clk_trunk_south_2 read 92.8 ps at SS, and wire8910's input read 769 ps where
it had read 404.

Round 2
-------

A second round on round 1's finished top, before the delay cells were seen
among the repeaters, resized 38 cells and inserted 90 repeaters and 34 hold
buffers, and routed clean again. It came out far worse: setup -595.3 ps and
TNS -873 ps at SS, 75 slew and 12 capacitance misses. Its worst path runs
from lane_rst_n through wire9546, an HB1xp67 that drives 58 fF with a
1,392 ps edge and takes 501 ps. 86 of its 88 new repeaters are HB1xp67.

The fix frees the delay cells for the hold repair alone. A dry run of the
same repair on the top before the ECO then takes 52 BUFx2 and 3 BUFx16f as
repeaters and 93 HB4xp67 for hold, with no slew miss left on the changed
nets' wire-load models.

What was signed off
-------------------

Both rounds were set aside. The top that sign-off judged in this pass is the
fifth pass's routed top before its ECO stage: its finish stage, run again
from the same routed database, gives a database of the same checksum
(0875aa9c...). Its whole run with this pass's constraints says SIGNOFF OPEN: 26 checks
pass, and slack (hold -1.9 ps at FF on 4 endpoints), clocks (one pin at
68.9 ps at TT) and electrical (18 slew pins) stay open as in the fifth pass.
Setup reads +46.5 ps at SS; the fifth pass's worst path, +19.4 ps from
scan_in[8] to u_lane2's scan input, is no longer timed for setup in the
functional mode (below). IR, port skew, power, mutants and the deck read as
in the fifth pass (runs/signoff_re_top_sixth_pass.txt). A first whole run
failed crossings: with a false path on them the scan inputs count as
asynchronous, and the 16 that enter a lane had no entry. They are listed
as a static crossing in the functional mode, with the reason.

Scan inputs in the functional mode
----------------------------------

Flat timing of the fifth pass missed setup by 80 ps in the functional mode
on three endpoints, the worst from scan_in[8] through u_lane2's scan_in to
its first scan flop's SI. In that mode scan_en is held at 0 and the scan mux
leaves SI unselected, but the kit's SDFH Liberty carries an SI setup check
with no condition on SE beside the conditioned ones, so the timer checks it.
The functional SDC now takes the setup check off every path from a scan
input (set_false_path -setup -from scan_in) and keeps the hold check; the
flow keeps the setup check, so that its repair sees the paths as before.
make flat-timing proves both halves on the final netlists: in shift every
endpoint of a path from a scan input (20) is an SI or a scan output, and in
func every SE pin (39,515) is at 0. make flat-timing-selftest shows each
half fail on a bad input (scan_en released; a scan input wired into a D
pin), beside a missing and a truncated SPEF and a renamed lane module
(runs/flat_timing_selftest.txt). Flat timing now meets setup in both modes
at SS and FF (func +27.6 ps at SS) and still reads the top's own hold miss,
-1.9 ps at FF (runs/flat_timing_sixth_pass.txt, with its differences from
the hierarchical figures).

Round 3
-------

A third round with the fix, on the top before the ECO (make top-eco-stage
at 6 threads beside the sign-off runs, in its own build folder), routed
clean in 114 minutes (11,989, 1,675, 1,250, 49, 7, 6, 6 and 0 violations).
By the flow's extraction the finished top reads setup +31.8 ps, hold +6.0
ps, no capacitance miss and 24 slew misses (18 before the ECO): the hold
misses are repaired, but the long wires that reached a lane pin now end at
the lane-pin buffer's input (up to 691 ps at eco_lane_in_659263/A), and
the flow's own repeaters wire8889 to wire8956 still read up to 487 ps. The
repair's wire-load models see none of that. Sign-off has not judged this
top, and its clock pins at TT were not measured (runs/eco_top_sixth_pass.txt).
The next step is a repair that sees the wires: the long wire into a lane-pin
buffer needs its own repeaters, and the cause of the flow's repeaters'
slow inputs has not been traced.

Not done
--------

* Sign-off has not judged the round-3 top.
* The flat port reference (the lanes' registers count towards the mean
  arrival) and the lane views' ideal input transition make flat and
  hierarchical setup differ by 18.9 ps of reference and by the lanes' first
  cells; neither is changed.
* make signoff from a clean checkout has not been run.
