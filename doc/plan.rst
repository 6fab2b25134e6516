Aktobe-RE design plan
=====================

Aktobe-RE is the inter-mode rate estimator of one H.264 encoding subsystem
in a transcoding accelerator. It serves 32 channels of 1080p30, one picture
per lane, so each of its four lanes must finish a macroblock (MB) in 459
cycles of the 900 MHz main clock on average (7.83 M MB/s shared by four
lanes). The motion search sends its best vector and SAD per partition and
reference; each lane forms the standard predictor again, prices the true
mvds against live CABAC context states and returns J = D + λR for the four
inter shapes. The mode decision picks the outcome and sends it back, and the
lane commits its states and neighbour data from it.

The interface is in doc/interface.rst, the pricing in doc/function.rst, the
floorplan in doc/floorplan.rst and the partition budgets in
doc/partitions.rst. The review of this plan is in doc/design_review.rst.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - re_lane
     - re_lane_fetch
     - reads the lane's staging buffer in walk order and decodes the header
   * - re_lane
     - re_lane_pred
     - median predictor with the 16x8 and 8x16 rules, availability at picture
       and slice edges, P skip and spatial direct vectors
   * - re_lane
     - re_lane_mvd (MVD_ENGINES copies)
     - one mvd component per cycle: UEG3 prefix, suffix length, sign, rate
   * - re_lane
     - re_lane_bin
     - ref_idx, mb_type and sub_mb_type bins with their contexts
   * - re_lane
     - re_lane_cost
     - rate and SAD sums, J = D + λR, comparisons
   * - re_lane
     - re_lane_seq
     - the four walks, the 8x8 block combinations, the state updater's
       schedule, the final-decision commit
   * - re_lane
     - re_lane_ctx
     - 43 context states: the committed set and one bank per walk, in
       which the walk runs and which holds its end state, so that the
       walks overlap; slice-start initialisation; the one-cycle state
       update
   * - re_lane
     - re_lane_nbr
     - left and above-left registers, the row above in six 128x64 SRAMs,
       the walks' neighbour data
   * - re_lane
     - re_lane_out
     - the four decision beats
   * - re_top
     - re_top_intake
     - two holding entries per lane, three staging words per beat, beat
       counts, λ lookup
   * - re_top
     - re_stage (four copies)
     - ping-pong pair of 256x64 SRAMs per lane with the lane's read port
   * - re_top
     - re_lambda
     - 52-entry λ table on hclk
   * - re_top
     - re_ahb_regs
     - AHB-Lite slave, registers, crossings to and from clk
   * - re_top
     - re_merge
     - one MB of four beats per lane, round robin onto dec_*
   * - re_top
     - re_fin
     - south input flop and repeater flop for the final decision
   * - re_top
     - re_tsens_if
     - sensor enable, code capture and the crossing to hclk

MVD_ENGINES is a parameter of re_lane (2 to 5, default 3). It is set once,
from the first synthesis, and never overridden at the top.

Size and utilisation
--------------------

The requirements size each lane at about 26,000 cells, the top at about
14,000 and the subsystem at about 118,000. The specification's limits carry
these as 52,000 ASAP7 cells per lane and 28,000 for the top, at about two
ASAP7 cells a generic cell. The lane misses its size. Synthesis gives 58,198 cells in
Yosys's statistics at three engines (runs/rtl_check_sixteenth_pass.txt), 11.9% over 52,000 and 2.24
times the required 26,000. With the top's own 21,992 cells (the same synthesis) the
subsystem comes to 254,784 cells against 2 x 118,000 = 236,000. The estimate missed the storage that
lets the four walks overlap: a context bank per walk, the per-reference slot
store of the predictor and the four-beat fetch FIFO. The engine count cannot
bring it back, since each engine is about 1.4% of the lane, and two engines
miss the 450-cycle budget. Sign-off's size check passes the lane, because its
bar is 1.5 times the locked figure, but the size stays a listed miss. The
top's own cells stay inside 28,000.

The lanes' 54% utilisation is a placement figure: the placed cells (the
synthesised cells with scan flops, port buffers, taps and placement repair)
over the lane's rows. The outline is derived from it (doc/floorplan.rst,
Lane), and `make check` measures it on the placed lane. The clock tree and
hold repair add cells after placement, so `make check-final` reports the
routed figure beside it as information, not against 54%.

Clocking
--------

clk (900 MHz) has one tree in the top that drives the hub, the south strip
and the four lane clock pins, balanced to the latency inside the lanes'
timing views. The tree has two root buffers below the clock pin, one for the
sinks north of the lane row (the hub and the channel under u_lane3) and one
for the south strip, so that no branch serves both sides of a lane: in the
first pass, branches that did so ran up to 500 ps of wire over the lanes on
M7. Each lane's clock pin is driven by a buffer of its own just outside the
pin, tapped from the tree where the clock arrives early by the lane's
insertion delay. Every signal that crosses a lane boundary is registered on both
sides. hclk (300 MHz) serves the AHB block at the west end of the south strip
and the crossing flops. sens_clk (25 MHz) runs from the west edge to the
sensor column and passes a clock gate that scan_en closes. The three clocks
are asynchronous. Every crossing is a two-flop synchroniser (re_sync2), a
four-phase handshake built from them, or quasi-static data qualified by a
synchronised enable (the λ table and CTRL). rst_n and sens_rst_n are
synchronised by re_sync_reset; ahb_hresetn is used directly, since AHB-Lite
releases it on an hclk edge. Every flop has a synchronous reset or none,
because the kit's scan flops have no asynchronous reset.

Scan has four chains per lane on clk and four in the top (two on clk, one on
hclk, one on sens_clk), stitched by location, one clock per chain. In shift
mode every clock runs at 100 MHz with scan_en at 1.

Cycle budget
------------

.. list-table:: B MB with 4 + 4 references, three engines
   :header-rows: 1

   * - Item
     - Cycles
   * - candidate stream, four lanes interleaved beat by beat
     - 328 for one MB on every lane
   * - lane staging read, one word per cycle
     - 246
   * - pricing, 656 mvd components over three engines
     - 219, hidden under the read
   * - dependent steps (nine per MB, one pipeline fill each)
     - about 90
   * - decision beats, 32-cycle mode-decision turnaround, commit
     - about 45
   * - per MB per lane
     - about 380 to 400, limit 450

The stream would fall to a third of its rate if the search sent all beats of
one lane back to back, because a lane's fill buffer takes one word per cycle.
The interface therefore asks for beat-by-beat interleaving, and the sustained
bench run uses it.

Power and IR drop
-----------------

Static IR drop is shared as 1.0% inside a lane and 2.0% in the top, 3% in
all. The sensor's 1% at its supply pins is a separate path: a feed point for
each rail sits over the sensor column and the sensor's own straps tap it,
leaving about 0.8% to the mesh and 0.2% to the straps. The analysis powers are
1.1 mW per 256x64 SRAM, 0.7 mW per 128x64 SRAM and 0.2 mW for the sensor; each
lane's power comes from its own sign-off run. SLVT cells stay at or below 25%
of the cells at each level.

RTL freeze
----------

The RTL was frozen at commit c74629b, the RTL of the first full pass to GDS.
The checks run for the freeze called for no RTL change: structure and
crossings on the placed and clock-tree databases pass with the allow and
crossing entries in the sign-off configurations (the only driver fault was
in the scan stitching, and the flow now removes it), and coverage is 99.4%
of lines and branches at the top and 99.2% and 99.3% in the lane. The
outline stays as doc/floorplan.rst derives it, since the lane's placed cells
still fill 53.7% of its rows against the 54% it was sized for. From here on an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

Three spots stay unreached by the bench and are left in place, because no
input reaches them and removing them would only move the mutant draw:

- re_lane_nbr lines 230 and 231, the no-source arm of the neighbour select,
  since the walk order only looks up a position inside the MB for B of the
  lower 16x8 partition and for A of the right 8x16 partition;
- re_lane_seq line 322 and the pending-apply steps that hang on it (lines
  245, 246, 311 and 312), for the reason given for the apply_pend_step
  survivor in doc/verification.rst, which rests on reading and is not proved.
