Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix that the design
carries, and the test or run that covers it. Rows R14 to R17 come from a
second reading of the plan against the requirements, and rows L1 to L8 from
the layouts of the first two passes. None of the L rows changes the
architecture: the added flops on the staging read, the release and the λ
lookup keep every interface rule of doc/interface.rst and the cycle budget.
The runs that cover rows L1 to L8 in their latest state were repeated by
one ``make signoff`` command on a clean checkout in the ninth pass, which
rebuilt both levels byte for byte and gave the same figures
(runs/ninth_pass.rst). Rows H1 to H6 come from a review of release 1.0 as
handed off, and H7 and H8 from building release 1.1 (runs/eleventh_pass.rst);
none changes the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Choosing list and reference per sub-partition in the 8x8 shape: 4x4
       #0 best on ref 2 (SAD 300) and #1 on ref 0 (SAD 250) gives D = 550,
       which no bitstream can code (best codable 670), so J is too low
       and committed data drifts.
     - serious
     - Sub-type, list and reference are chosen once per 8x8 block, each
       combination priced whole against the block-start state; only the
       winner's bins are applied. The 8x8 beat carries four (list, ref)
       pairs.
     - bench runs pslice and bslice (cases with differing per-sub-partition
       best references), checked against the model
   * - R2
     - An updater that applies one bin per cycle puts the 8x8 chain alone
       at about 540 cycles, against 450 per MB.
     - serious
     - The updater takes one syntax element per cycle with all its bins
       (run tables for repeated contexts), and elements with disjoint
       contexts in the same cycle.
     - bench run workload, figure cycles_per_mb
   * - R3
     - A registered cand_ready with one holding register per lane must fall
       after every accepted beat, so the stream runs at one beat in three.
     - serious
     - Two holding entries per lane; ready means every lane can take one
       more beat.
     - bench runs workload (full-rate interleave) and burst
   * - R4
     - Last MB of a row: C lies outside the picture, so D (bottom-right of
       the MB above-left) is needed, but the commit of the MB to the left
       has overwritten that line word.
     - serious
     - The bottom-right block of every above word read is kept in a D
       register.
     - bench run bslice (MBs at the right picture edge)
   * - R5
     - ahb_hresetn through a two-flop synchroniser drops the transfers of
       the first two hclk edges after release with OKAY.
     - serious
     - ahb_hresetn is the AHB block's synchronous reset, timed as an AHB
       input.
     - bench run rst_ahb (transfer in the first cycle after release)
   * - R6
     - A λ write accepted while intake reads λ gives a torn λ.
     - serious
     - λ writes get ERROR unless the clk domain has acknowledged the stop;
       see R17.
     - bench runs ahb and rst_ahb
   * - R7
     - B shapes applying bins in partition order leave context 43 at state
       10 where the encoder has 11 (B_L1_L0_16x8 with mvd_l1[0].x = 1 and
       mvd_l0[1].x = 3).
     - moderate
     - List-0 elements applied as chosen, list-1 elements queued until the
       shape's last step. List-1 prices inside a B shape are approximate.
     - bench run bslice (mixed lists), committed states seen through later
       MBs' decision beats
   * - R8
     - B skip and B direct sharing one outcome code commit the wrong
       states for one of them.
     - moderate
     - Eight outcome codes; B direct applies its mb_type bin, B skip does
       not.
     - bench run bslice (both outcomes)
   * - R9
     - In shift mode sens_clk runs at 100 MHz into the sensor and its
       enable follows scan data.
     - moderate
     - The sensor clock passes a gate that scan_en closes, and the enable
       is forced low while scan_en is high.
     - scan shift simulation; shift-mode timing (not run yet)
   * - R10
     - A reset of one side of a toggle synchroniser reports a false sensor
       code.
     - moderate
     - Four-phase request and acknowledge, idle at reset on both sides,
       data held until the acknowledge.
     - bench run rst_sens
   * - R11
     - A long arm of 108 um cannot hold an 85 um lane and a 24 um strip,
       and lane3's pins were unreachable.
     - serious
     - Outline derived from the lane height, the short-arm channel and the
       south strip (doc/floorplan.rst).
     - floorplan check script; placement of re_top
   * - R12
     - About 5,600 planned scan flops fill 59% of the lane cells first
       assumed.
     - moderate
     - Compact snapshots for the first three walks; lane sized from the
       synthesised flop count.
     - first synthesis counts (runs/)
   * - R13
     - The sensor pins could see the top's whole 2% IR share.
     - moderate
     - A feed point for each rail over the sensor column and the sensor's
       own straps.
     - sensor pin IR script (not run yet)
   * - R14
     - Clearing RUN with lanes out of step: lane 0 has its whole MB, lane 1
       misses ten beats. Stopping at an MB boundary then never happens,
       because cand_ready is common to all lanes, and every λ write gets
       ERROR.
     - serious
     - The intake closes at any beat. Partial MBs stay with their stored
       λ, busy covers only beats in the intake and pending λ lookups, and
       setting RUN again resumes them.
     - bench run rst_ahb (stop in mid-MB with partial MBs kept and resumed)
   * - R15
     - rst_n alone in mid-MB: the search goes on with the rest of the MB,
       and the intake joins beats of two MBs from then on, with wrong
       costs and no error.
     - serious
     - After rst_n the intake is held (STATUS.HELD) until the clk domain
       has seen RUN at 0 and then at 1, and the search restarts each lane
       at the first MB of a slice.
     - bench run rst_main
   * - R16
     - The top's IR analysis counts only its own SRAMs and the sensor
       (9.0 mW), not the four lanes' load, so the 3% and the sensor's 1%
       could pass with most of the current missing.
     - moderate
     - Each lane's power from its own sign-off run (logic and SRAMs) is
       applied at the lane in the top's drop analysis, which is the
       sign-off default for a hardened block; the sensor pin script reads
       that analysis.
     - top sign-off ir and the sensor pin IR script (not run yet)
   * - R17
     - RUN cleared and a λ write back to back: the write sees busy at 0 and
       is accepted while a beat accepted just before the stop reached clk
       looks up λ.
     - serious
     - λ writes are allowed only after the clk domain has acknowledged the
       stop by a four-phase handshake, with the intake closed and no lookup
       pending; setting RUN withdraws the permission at once.
     - bench run ahb (clear RUN then λ write, back to back)
   * - L1
     - Hub-to-lane paths: the global router closed M7 over every lane (it
       copies the obstruction of the layer under its top layer onto the top
       layer), so u_stage2's read data and release detoured through the
       lane channel with 350 to 760 ps of wire and logic on the long wire
       (-320 ps at global route).
     - serious
     - The global router gets an empty M8 above M7; the staging read data
       and release pass one more flop, so every long wire runs from flop to
       flop (READ_LATENCY 6); the λ lookup is registered beside its table.
       The 700 ps top segment was rechecked at the real distances (469 ps
       at most).
     - third pass: trials re_top4 with M7 open, re_top5 and re_top6 at global
       route (runs/third_pass.rst, runs/boundary_segments_top_grt.txt); bench
       17 of 17; fourth pass: setup +1.9 ps at global route and -10.7 ps on
       4 input-port endpoints routed (runs/fourth_pass.rst,
       runs/signoff_re_top_fourth_pass_partial.txt); fifth pass, built on
       the lane's final views: setup +7.7 ps at global route, met at every
       corner routed (runs/fifth_pass.rst, runs/signoff_re_top_fifth_pass.txt)
   * - L2
     - Top clock tree: clk spread 304 ps at the tree stage, staging SRAMs 50
       to 100 ps after the registers, port registers up to 101 ps from the
       mean, and the balance moved by 85 ps between two placements.
     - serious
     - A trunk of placed buffers from the clk pin to tap groups and to each
       lane pin (clock_trunk_top.tcl), the tree builder only below the taps,
       SRAMs on a copy of their data registers' leaf, groups balanced after
       the tree.
     - third pass: trials re_top5a against re_top5b, re_top6 clock report
       (runs/clock_top_trunk_cts.txt); fourth pass, routed: registers of clk
       526.9 to 688.3 ps at SS, sign-off's clocks check fails on port skew
       (79 ps at FF) and on clock pin slew below the intake's ICGx1 gates
       (164.7 ps at TT) (runs/own_checks_top_fourth_pass.txt,
       runs/signoff_re_top_fourth_pass_partial.txt); fifth pass: gates at
       their registers, small leaf clusters, no obstruction-aware moves, leaf
       buffers at their sinks and long tree nets split
       (runs/clock_nets_fifth_pass.txt), port skew 30 ps at SS and one
       clock pin of 7,726 over the slew limit (68.9 ps at TT), still open
       (runs/signoff_re_top_fifth_pass.txt); seventh pass, clean-clone build
       after the ECO stage's two rounds: port skew passes, one clock pin of
       7,713 at 60.158 ps at TT (u_tsens_if.enable_q, left on the far end
       of its net by the ECO's split) (runs/seventh_pass.rst,
       runs/eco_top_clean_build.txt); eighth pass, the ECO's split cut where
       the longer part is shortest, which gave that flop a driver of its
       own: worst clock pin 46.0 ps at TT, port skew 33.4 ps at SS, clocks
       pass in the top's whole run (runs/eighth_pass.rst,
       runs/signoff_re_top_eighth_pass.txt)
   * - L3
     - Scan order and hold: chains stitched by location cross clock
       branches at every hop, so the lane took 3,532 hold buffers and the
       top's hold repair ran out of buffers with -257 ps left at FF.
     - serious
     - Chains re-ordered by clock branch after the tree, with a lock-up
       latch where a hop crosses more than 20 ps of skew or the trunk's
       north and south branches (scan_order.tcl).
     - fourth pass: lane 1,025 hold buffers and 40 latches in its signed-off
       layout against 3,921 (runs/own_checks_lane_fourth_pass.txt), top 2,469
       at the tree stage against 5,454 (runs/fourth_pass_trials.txt); scan
       shift on trial re_top6 and the third pass's lane, every chain
       (runs/scan_shift_third_pass.txt); fifth pass: top 2,635 at the tree
       stage and 214 at global route, 69 lock-up latches, scan shift through
       all 20 chains of the routed top (runs/fifth_pass.rst,
       runs/own_checks_fifth_pass.txt)
   * - L4
     - Flat timing: with the routed lane in the first-pass top, hold inside
       u_lane1 read -16.7 ps (SS) and -23.5 ps (FF) against +0.8 ps alone.
     - moderate
     - The lane's flow SDC carries the edge that the top delivers at the
       lane pin (12 to 27 ps) and the hold margin is 10 ps; the top drives
       each lane pin from a buffer 3 um away.
     - make flat-timing on the fourth-pass layouts: hold inside each lane
       +30.4 ps at SS and +9.3 ps at FF, as alone; the boundary misses hold
       by 37.1 ps at SS because the top was built on the lane's tree-stage
       views (runs/flat_timing_fourth_pass.txt); fifth pass, top built on
       the lane's final views: runs/flat_timing_fifth_pass.txt; sixth pass,
       with the functional mode's setup check off the scan inputs (proved by
       make flat-timing): setup met in both modes at SS and FF, the top's own
       hold -1.9 ps at FF still open (runs/flat_timing_sixth_pass_pre_eco.txt);
       seventh pass, clean-clone build after the ECO stage: setup met in
       both modes, the top's own hold met, boundary hold -2.4 ps at FF on 8
       endpoints into u_lane2's lfin_data (runs/flat_timing_seventh_pass.txt);
       eighth pass, the top keeps 15 ps of hold at every lane input against
       the lane's fast view (the gap to flat timing was 10.6 to 11.6 ps) by
       slower launching flops in the ECO's last round: flat timing met in
       both modes at SS and FF, boundary hold +4.3 ps at FF
       (runs/flat_timing_eighth_pass.txt)
   * - L5
     - Electrical: repair after global routing was skipped at the top, which
       left 242 slew pins and 10 capacitance misses, and the ECO stage had
       only been dry-run.
     - moderate
     - Repair after global routing is on again (4 minutes with M7 open); the
       ECO stage runs inside make signoff and writes a before-and-after
       table.
     - fourth pass: with a slew margin of 20% in the repairs the lane has no
       slew miss before or after its ECO stage, which rerouted 52 nets
       (hold +4.4 to +9.2 ps) and passed sign-off's electrical check
       (runs/fourth_pass.rst, runs/signoff_re_lane_fourth_pass.txt); the top's
       ECO stage repaired hold and slew on estimates but its reroute did not
       converge (DRT-1231, then 1,338 spacing markers), so the top is judged
       before it with 18 slew pins and hold -1.9 ps at FF, still open
       (runs/eco_top_fifth_pass.txt, runs/signoff_re_top_fifth_pass.txt);
       sixth pass: the stage routes in sessions of its own and, on the top,
       routes every net again from the guides (0 violations in 52.6 minutes),
       but its repair had taken the kit's delay cells as repeaters (79 slew
       pins after round 1, setup -595 ps after round 2); fixed, round 3
       reads hold +6.0 ps and 24 slew pins by the flow's extraction, not
       judged by sign-off (runs/sixth_pass.rst, runs/eco_top_sixth_pass.txt);
       seventh pass: repeater chains at least every 60 um on the nets over
       240 ps (159 on 81 nets) and, in a last round, faster threshold
       voltages on the drivers of nets over 300 ps; sign-off's electrical
       and slack checks pass on the clean-clone build (setup +29.8 ps, hold
       +6.5 ps; runs/seventh_pass.rst, runs/eco_top_clean_build.txt); eighth
       pass, the ECO stage starts again from the flow's routed level on
       every run, and its last round also swaps the launching flop of any
       endpoint under 2 ps of hold: setup +30.5 ps, hold +4.4 ps, no slew
       pin, the top's whole run SIGNOFF PASS (runs/eco_top_eighth_pass.txt,
       runs/signoff_re_top_eighth_pass.txt)
   * - L6
     - IR: the M8/M9 grid of 2 um straps every 10.8 um was never measured.
     - moderate
     - The hot spot was a pile of clock buffers in an SRAM channel's top
       row (the L2 fix removes it); M8/M9 straps every 7.2 um; bump rows
       centred on the die.
     - sign-off ir on the fourth-pass top: 3.04% (VDD) and 2.47% (VSS)
       (runs/signoff_re_top_fourth_pass_partial.txt, runs/ir_trial_fifth_pass.txt);
       fifth pass, whole run: 1.58% (VDD) and 1.66% (VSS) at u_lane2, pass
       (runs/signoff_re_top_fifth_pass.txt; the IR check alone on the same
       layout read 1.03% and 0.99%, runs/signoff_re_top_fifth_pass_partial.txt);
       seventh pass, clean-clone build: 1.58% and 1.66%, pass
       (runs/signoff_re_top_seventh_pass.txt); eighth pass: the same,
       1.58% and 1.66% (runs/signoff_re_top_eighth_pass.txt)
   * - L7
     - One lane line SRAM clocked 138 ps before the earliest register, the
       six spread over 181 ps.
     - moderate
     - SRAM clock pins join the nearest leaf within 10 ps of the register
       mean.
     - signed-off lane, extracted at SS: SRAMs 340.3 to 347.8 ps, registers
       309.7 to 362.1 ps (runs/own_checks_lane_fourth_pass.txt)
   * - L8
     - The planned 52,000 cells per lane and the 54% utilisation were read
       as a routed figure.
     - minor
     - The lane's size is a listed miss against the specification's 52,000
       cells (the plan's Size and utilisation); 54% is the placement
       utilisation from which the outline is derived, held by make check,
       with the routed figure beside it.
     - size: 58,198 synthesised cells, 11.9% over 52,000
       (runs/rtl_check_sixteenth_pass.txt); the floorplan check on the
       sixteenth pass's first placed lane: 53.4% (runs/lane_build_sixteenth_pass.txt)
   * - H1
     - Release 1.0's timing views carry no on-chip-variation derate: at the
       lane's inputs the derates take 10.4 to 13.2 ps of hold at FF and
       18.0 to 24.3 ps of setup at SS, and a chip team timing re_top from
       its views has no margin for its side.
     - serious
     - The view writer folds the derates into every arc of both levels'
       views at every corner; the top drops its 15 ps lane-input margin.
     - runs/diagnostics_ninth_pass.txt (the loss on release 1.0);
       ``make fold-view-selftest``; the boundary comparison on the eleventh
       pass's routed top before its ECO stage (runs/boundary_eleventh_pass.txt,
       not the make target, and not yet within 2 ps at every pin);
       ``make boundary-timing`` and ``make view-budget`` on the release's
       layouts, not run yet
   * - H2
     - The top's ECO stage repairs hold and picks repeater nets on the
       extraction from before its own reroute, mends the rest with
       threshold-voltage swaps, and places a split clock net's new driver at
       its far sink (100.4 ps at its input at SS).
     - moderate
     - Three rounds: structure and setup with the whole top routed again,
       then repeaters and hold on that routing's extraction with an
       incremental route, then swaps; a split's driver stands where its
       input wire and its farthest load are equally far.
     - the rebuilt top's ECO table and counts against release 1.0's
       (2,575, 213 and 107 hold buffers, 11 flops on a slower threshold
       voltage), not run yet; the eleventh pass's first top reached the
       first round only (runs/eco_eleventh_pass.txt)
   * - H3
     - The integration notes said that the top was not signed off and gave
       the fifth pass's clock, port and IR figures.
     - minor
     - Every figure now names a run of the released layouts, and the notes
       say what the views carry.
     - doc/integration.rst against the records it cites
   * - H4
     - The README ran to 15 KB with a 30-line status paragraph.
     - minor
     - Targets with their runs, what is open, tools and commands; the
       history moved to runs/history.rst.
     - README.md
   * - H5
     - The hand-off manifest was written from a dirty tree and was not part
       of the release command.
     - moderate
     - ``make release`` runs the sign-off build and the hand-off from a
       clean tree; the manifest says clean only when nothing but
       runs/signoff.csv changed.
     - ``make stage-keys-selftest`` (tree states); the lane's recording
       and release runs under ``make release`` (runs/eleventh_pass.rst);
       the top's and the hand-off, not run yet
   * - H6
     - A release run does not fit an eight-hour day on a slow machine,
       because a fresh checkout is newer than every result and every stage
       is redone.
     - moderate
     - Stages are kept while the content of their inputs is unchanged, and
       the lane's sign-off runs beside the top's build.
     - ``make stage-keys-selftest``; ``make release`` resumed from a fresh
       checkout after a stop in the top's detailed routing, and a one-line
       change to a top script planned from the top's tree stage
       (runs/eleventh_pass.rst); the plan also redid the lane's sign-off,
       whose keys are narrowed since and not yet shown on a build
   * - H7
     - The timing views were written at an ideal edge on the clock port,
       where the block's first clock buffer is faster than in any parent
       (a BUFx24 at SS: 25.0 ps ideal, 31.9 ps at 18 ps).
     - moderate
     - The views take the parent's edge: the top's tree edge for the
       lane's views for the top, the specification's port driver's edge
       for the hand-off views, measured by a probe session.
     - runs/view_edge_eleventh_pass.txt (the shift of every lane arc, the
       bad inputs)
   * - H8
     - The timing views give one check value per input, timed from an ideal
       data edge; in the top a lane input sees up to 389 ps
       (runs/eco_eleventh_pass.txt), and the views
       read up to 98.6 ps more setup at SS and 82.2 ps less hold at FF
       than flat timing.
     - serious
     - Every check arc is a table over the data input's transition, each
       point timed with the derates at that edge.
     - runs/boundary_eleventh_pass.txt (every lane input within 2 ps on
       the routed top before its ECO stage, with the port budget's
       reference taken out); ``make fold-view-selftest``
