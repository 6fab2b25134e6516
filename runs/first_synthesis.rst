First synthesis and the number of mvd engines
=============================================

Both levels were synthesised at full size from the first complete RTL with
the committed flow settings (ASAP7, slow corner, ABC's area script, LVT and
RVT with SLVT open to repair). Cell counts are ASAP7 cells from Yosys's
report after mapping; the specification's planned sizes are 52,000 for the
lane and 28,000 for the top in these units, which is the requirements'
26,000 and 14,000 at about two ASAP7 cells per generic cell.

.. list-table:: Synthesised size
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Planned
   * - re_lane (MVD_ENGINES = 3)
     - 58,841
     - 7,828
     - 52,000
   * - re_top (lanes as blocks)
     - 21,893
     - 7,377
     - 28,000

The lane's cells by unit, from a quick hierarchical mapping of the same RTL
(so the sum is below the flow's figure, which adds port buffers and ties):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - re_lane_ctx (43 states in four walk banks and the committed set, the
       updater, slice initialisation)
     - 13,400
   * - re_lane_pred (four predictors, per-reference slot store)
     - 10,000
   * - re_lane_cost (rate and SAD sums, λR products, comparisons)
     - 9,500
   * - re_lane_nbr (left, above-left and line data, walk data)
     - 6,800
   * - re_lane_fetch (staging reader, four-beat FIFO)
     - 2,300
   * - re_lane_bin
     - 1,200
   * - re_lane_seq
     - 1,000
   * - re_lane_mvd, each engine
     - 760
   * - re_lane_out
     - 600

The lane is 13% over its planned size and holds about 7,800 flops against the
plan's 5,000. The four context banks (one per walk, so that the walks overlap
in the pipeline), the per-reference slot store that keeps each priced
sub-partition until its comparison, and a four-beat fetch FIFO account for
most of the difference.

MVD_ENGINES
-----------

.. list-table:: Lane harness, final decision 32 cycles after the fourth beat
   :header-rows: 1

   * - MVD_ENGINES
     - Cells (about)
     - workload
     - bslice
     - pslice
   * - 2
     - 53,600
     - 445.9
     - 451.7
     - 283.7
   * - 3
     - 54,400
     - 363.9
     - 369.7
     - 247.9
   * - 4
     - 55,100
     - 357.9
     - 363.7
     - 247.9
   * - 5
     - 55,900
     - 357.9
     - 363.7
     - 247.9

Each engine adds about 760 cells, 1.4% of the lane, so the cell count cannot
choose the number of engines: every setting lies 3% to 8% above the planned
size. Two engines miss the 450-cycle limit on the bslice case (451.7), and
four or five gain only 6 cycles, because a beat needs three staging reads
whatever the engines do. MVD_ENGINES stays at its default of 3. The top's
bench measures 375 cycles per MB on the workload case with it.

The lane's size is listed as a miss against the planned 52,000 in the
project's pending list; the sign-off size check allows 1.5 times the plan.
