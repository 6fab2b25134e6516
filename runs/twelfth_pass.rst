Twelfth pass: the spatial direct line word, interface notes, the lane's size
=============================================================================

The lane's neighbour store took the spatial direct references of a B skip
or B direct MB's line word in the cycle after commit_go, when the left and
D registers already held the next MB's neighbours. Commit 1f5ab28 holds the
references of the commit_go cycle for the line write. Bench runs
direct_line and direct_edge fail on the RTL before it and pass on it
(runs/bench_spatial_direct.txt). Neither level of this RTL is signed off.

Lane build
----------

``make lane-views THREADS=14`` in a clean clone of 1f5ab28 with an empty
build folder (/var/cache/aktobe-r13), 12,308 s:

- synthesis: 59,545 cells (``signoff run signoff/re_lane.toml --only
  lock,size`` on that build's netlist: ``figures: synth_cells=59545``;
  58,544 for release 1.0). Trial syntheses of the neighbour store alone gave 58,550 cells in
  Yosys's statistics for the RTL before the mend, 59,551 for 1f5ab28 and
  59,219 for a variant that captures the references with the direct
  vectors; the variant was not taken, since the layout had begun;
- hold buffers: 12 at the tree (hold repair left -292 ps at an SRAM data
  pin), 210 at global route; setup +2.7 ps after global route;
- ECO table: +1.2 ps setup and +2.8 ps hold before the ECO, +1.2 and +10.0
  after its repair (15 hold buffers), -6.2 and +7.4 after its reroute of
  472 nets.

Lane sign-off of that layout (``make signoff THREADS=14 SIGNOFF_RECORD=1``,
clone of cad70c0), stopped after 2,161 s because the layout had failed:

::

   FAIL  slack        35 of 36 items passed, 560 s
         fail setup/func/SS: -0.006173 ns (at least 0), u_seq.commit_outcome[2]$_DFFE_PP_/QN to u_nbr.gen_line[5].u_line.u_mem/wd_in[3]; 1 of 16321 endpoints miss
   FAIL  clocks       8 of 10 items passed, 1366 s
         fail slew/func/TT: 61.691 ps (at most 60), u_ctx.committed[25][3]$_DFFE_PP_/CLK; 1 of 7988 pins over
   PASS  bench        9 of 9 items passed, 1227 s
   PASS  gatesim      12 of 12 items passed, 2024 s

lock, placement, size, grid, structure, design, lvs, electrical,
parasitics, corners, equiv, crossings, macros, exceptions, constrained,
sdc, power, coverage, ir, routing and rtl passed; mutants, drc and record
were not reached. The top was built on this lane's views to detailed
routing and stopped there (2,598 hold buffers at the tree, 288 at global
route, +1.2 ps setup and +8.0 ps hold after global route).

Last ECO round of the lane
--------------------------

Commit b4c3440 adds a last round to the lane's ECO stage (make
lane-eco-final): threshold-voltage swaps alone, clock drivers of sinks over
60 ps at SS (clockvt) and the cells of every path under 5 ps of setup whose
outputs keep 15 ps of hold (setupvt, new). On a copy of the lane above,
``make lane-eco-final THREADS=4`` (552 s) swapped 7 clock drivers to SLVT
and 35 path cells, and the ECO table read +24.2 ps of setup and +8.2 ps of
hold after the finish stage. The first trial of setupvt stopped in
OpenSTA on a path end left stale by a swap; the step now finds each path
again by its endpoint. Sign-off's slack, clocks and electrical checks on
that copy:

::

   PASS  slack        36 of 36 items passed, 347 s
   FAIL  clocks       8 of 10 items passed, 556 s
         fail slew/func/TT: 60.348 ps (at most 60), u_ctx.committed[25][3]$_DFFE_PP_/CLK; 1 of 7988 pins over
   figures: period_ns=1.111 setup_slack_ns=0.024157 hold_slack_ns=0.008247

So the round mends setup but leaves one clock pin 0.35 ps over the TT slew
limit; the faster drivers took 1.3 ps off it. Whether its leaf is bound by
the wire or by the driver was not measured. A split of that leaf or a lower
ECO_CLOCK_SLEW_PS in the ECO's first round was not tried. The setupvt step
in the top's last round has not run on a top.

``make signoff THREADS=14 SIGNOFF_RECORD=1`` was started from a clean clone
of b4c3440 in the same build folder and redid the lane's ECO stage; it was
ended by the stop before the lane's views.

CI
--

``.ci/run`` on a clean clone of cad70c0 with an empty HOME passed in 1,561 s
(the lane's build shared the cores).
