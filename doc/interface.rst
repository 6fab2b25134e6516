Aktobe-RE interface
===================

Aktobe-RE prices the inter partition shapes of H.264 macroblocks (MBs) for
four pictures at once, one per lane. The motion search streams candidates in,
the subsystem returns four decision beats per MB, and the mode decision sends
the final outcome back so that each lane can commit its context states and
neighbour data. This document gives everything that is visible at the ports
and registers of ``re_top``, and the boundary of the hardened lane
``re_lane``. The pricing itself is defined in the functional specification
(doc/function.rst).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset
     - Reset style
   * - ``clk``
     - 900 MHz
     - ``rst_n``
     - active low, asynchronous assertion allowed at the pin, synchronised
       inside by two flops; ``clk`` must run while it is held
   * - ``hclk``
     - 300 MHz
     - ``ahb_hresetn``
     - active low, released on an ``hclk`` edge as AHB-Lite requires, used
       directly as a synchronous reset
   * - ``sens_clk``
     - 25 MHz
     - ``sens_rst_n``
     - active low, synchronised inside by two flops

The three clocks are asynchronous to each other. Every flop has a synchronous
reset or none. A reset must be held for at least four cycles of its own clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - main reset
   * - ``cand_valid``
     - in
     - 1
     - clk
     - candidate beat valid
   * - ``cand_ready``
     - out
     - 1
     - clk
     - registered; every lane can take one more beat
   * - ``cand_data``
     - in
     - 256
     - clk
     - candidate beat
   * - ``dec_valid``
     - out
     - 1
     - clk
     - decision beat valid
   * - ``dec_ready``
     - in
     - 1
     - clk
     - decision beat accepted when high with ``dec_valid``
   * - ``dec_data``
     - out
     - 128
     - clk
     - decision beat
   * - ``fin_valid``
     - in
     - 1
     - clk
     - final decision valid, no ready
   * - ``fin_data``
     - in
     - 48
     - clk
     - final decision
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``sens_clk``
     - in
     - 1
     -
     - thermal sensor reference clock
   * - ``sens_rst_n``
     - in
     - 1
     - sens_clk
     - sensor interface reset
   * - ``temp_alarm``
     - out
     - 1
     - none
     - over-temperature alarm, straight from the sensor macro
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable; 0 in functional mode
   * - ``scan_in[19:0]``
     - in
     - 20
     - see below
     - scan chain inputs
   * - ``scan_out[19:0]``
     - out
     - 20
     - see below
     - scan chain outputs

Chains 0 to 15 are the lanes' (lane ``k`` owns chains ``4k`` to ``4k+3``, all on
``clk``). Chains 16 and 17 are on ``clk``, chain 18 on ``hclk`` and chain 19 on
``sens_clk``. In the RTL every ``scan_out`` bit is tied low and every
``scan_in`` bit is unused. The chains are stitched in the flow.

Candidate stream
----------------

A beat is transferred on a ``clk`` edge where ``cand_valid`` and ``cand_ready``
are both high. ``cand_ready`` comes from a flop and never depends on
``cand_data`` in the same cycle. One beat carries one (partition, list) pair of
one MB for one lane.

.. list-table:: Candidate beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[48r+47:48r]``, r = 0..3
     - candidate for reference index r
   * - ``[255:192]``
     - header

.. list-table:: Candidate (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[13:0]``
     - mvx, two's complement, quarter-pel
   * - ``[25:14]``
     - mvy, two's complement, quarter-pel
   * - ``[41:26]``
     - SAD, unsigned
   * - ``[42]``
     - valid
   * - ``[47:43]``
     - reserved, 0

.. list-table:: Header (64 bits, bit 0 is beat bit 192)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - lane
   * - ``[7:2]``
     - partition index, 0 to 40 in coding order
   * - ``[8]``
     - list (0 or 1)
   * - ``[15:9]``
     - MB x
   * - ``[22:16]``
     - MB y
   * - ``[23]``
     - slice type, 0 for P and 1 for B
   * - ``[25:24]``
     - num_ref_idx_l0_active_minus1
   * - ``[27:26]``
     - num_ref_idx_l1_active_minus1
   * - ``[33:28]``
     - slice QP, 0 to 51
   * - ``[35:34]``
     - cabac_init_idc, 0 to 2
   * - ``[36]``
     - first MB of a slice
   * - ``[44:37]``
     - slice number
   * - ``[51:45]``
     - picture width in MBs minus 1
   * - ``[63:52]``
     - reserved, 0

Partition indices follow the coding order of the shapes: 0 is the 16x16
partition, 1 and 2 the upper and lower 16x8, 3 and 4 the left and right 8x16,
and ``5 + 9b + k`` belongs to 8x8 block ``b`` (raster order), where ``k`` is 0
for 8x8, 1 and 2 for the upper and lower 8x4, 3 and 4 for the left and right
4x8, and 5 to 8 for the 4x4 blocks in raster order.

A P MB has 41 beats (list 0) and a B MB 82. The beats of one MB may arrive in
any order and may be interleaved with beats of other lanes. The MB is complete
when its last beat has arrived. All beats of one MB carry the same header
apart from partition and list. A beat with a partition index above 40, or with
list 1 in a P slice, is accepted and discarded without being counted. MBs of
one lane arrive in raster order, and the search must send each (partition,
list) pair of an MB exactly once.

The intake holds two beats per lane besides the beat its writer is working
on. ``cand_ready`` is high in a cycle only if every lane could take a beat
even if the previous cycle's beat went to it, so a burst to one lane takes
three beats back to back and then one beat in three on average.
The search should interleave the four lanes beat by beat; the stream then runs
at one beat per cycle. When a lane's fill buffer is complete and its read
buffer is still in use, the lane's beats wait in its holding entries and
``cand_ready`` falls for all lanes. The order in which beats of different
lanes are taken is the order of the stream; there is no reordering.

The intake is closed (``cand_ready`` low) while ``rst_n`` is asserted, while
CTRL.RUN is clear as seen in the ``clk`` domain, and while the intake is held
after a main-clock reset (see Resets). Closing happens at any beat. Partial MBs
stay in their buffers with their stored λ, and setting RUN again resumes them.

The λ of an MB is looked up from the λ table by the slice QP of the MB's first
counted beat (entry 51 for a QP above 51) and stored with the MB. Later beats of the MB do not look it up
again.

Decision stream
---------------

A beat is transferred on a ``clk`` edge where ``dec_valid`` and ``dec_ready``
are both high. ``dec_valid`` and ``dec_data`` hold while ``dec_ready`` is low.
Each lane returns four beats per MB, one per shape in the order 16x16, 16x8,
8x16, 8x8. The four beats of one MB leave back to back, in consecutive
transfers. Between lanes the merge serves whole MBs in round-robin order,
starting after the lane it served last; the order between lanes is otherwise
free.

.. list-table:: Decision beat (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - J = D + ((λ × R) >> 13), or ``0xFFFFFFFF`` for a shape with no valid
       choice
   * - ``[51:32]``
     - R, in 1/32 bit
   * - ``[71:52]``
     - D, the sum of the chosen SADs
   * - ``[72+3i+2:72+3i]``, i = 0..3
     - choice i as {list, ref_idx[1:0]}: partition i of the 16x16, 16x8 and
       8x16 shapes (unused entries 0), 8x8 block i of the 8x8 shape
   * - ``[91:84]``
     - sub-type of 8x8 block i at ``[85+2i:84+2i]``: 0 8x8, 1 8x4, 2 4x8,
       3 4x4; 0 in the other shapes
   * - ``[92]``
     - slice type
   * - ``[99:93]``
     - MB x
   * - ``[106:100]``
     - MB y
   * - ``[110:107]``
     - MB tag, the lane's MB sequence number modulo 16
   * - ``[112:111]``
     - shape: 0 16x16, 1 16x8, 2 8x16, 3 8x8
   * - ``[125:113]``
     - reserved, 0
   * - ``[127:126]``
     - lane

Final decisions
---------------

``fin_valid`` and ``fin_data`` are sampled on every ``clk`` edge; there is no
ready.

.. list-table:: Final decision (48 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[1:0]``
     - lane
   * - ``[5:2]``
     - MB tag of the decision beats it answers
   * - ``[8:6]``
     - outcome: 0 16x16, 1 16x8, 2 8x16, 3 8x8, 4 P skip, 5 B skip,
       6 B direct 16x16, 7 intra
   * - ``[13:9]``
     - intra mb_type as in an I slice (0 to 25), read only for outcome 7
   * - ``[17:14]``
     - colZeroFlag of each 8x8 block, read only for outcomes 5 and 6
   * - ``[47:18]``
     - reserved, 0

A lane waits for at most one final decision, for the MB whose four decision
beats it has sent. A final decision is dropped, and FIN_DROPS counts it, when
its lane waits for none, when its tag differs from the waiting MB's, when
the outcome does not fit the slice type (4 in a B slice, 5 or 6 in a P slice),
or when outcome 7 carries an intra mb_type above 25.
A final decision that arrives while ``rst_n`` is asserted is ignored and not
counted. A final decision that arrives in the same cycle as the lane's
fourth decision beat is accepted only if that beat has already been taken by
the lane's own output register; the search sees the beat before it can answer,
so this case does not arise in practice.

The committed context states and neighbour data are updated within six
``clk`` cycles of the edge at which ``fin_valid`` is sampled at the pin.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Only 32-bit accesses
(``ahb_hsize`` = 2) at word-aligned addresses are supported. Any other size,
and a misaligned address, gets an ERROR response. Reads of unmapped addresses return 0 and writes to
them, or to read-only registers, are ignored, both with OKAY. Every response
is zero wait state except ERROR, which takes the two cycles that AHB-Lite
requires. A write's data is taken in its data phase.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] RUN: open the candidate intake
   * - 0x004
     - STATUS
     - RO
     -
     - [0] STOPPED: the ``clk`` domain has acknowledged RUN = 0 and holds no
       beat or λ lookup; [1] HELD: the intake is held after a main-clock
       reset; [7:4] LANE_BUSY, a lane holds an MB or waits for its final
       decision
   * - 0x008
     - FIN_DROPS
     - RO
     - 0
     - [31:0] dropped final decisions, wrapping
   * - 0x010 + 4k, k = 0..3
     - MB_COUNT[k]
     - RO
     - 0
     - [31:0] MBs committed by lane k, wrapping
   * - 0x020
     - TSENS_CTRL
     - RW
     - 0
     - [0] ENABLE: run the sensor
   * - 0x024
     - TSENS_CODE
     - RO
     - 0
     - [11:0] last code; [16] NEW, set by a new code and cleared by the
       read that returns it; [24] ALARM, the synchronised alarm
   * - 0x100 + 4q, q = 0..51
     - LAMBDA[q]
     - RW
     - none
     - [15:0] λ for slice QP q, in 1/256; [31:16] read as 0

The λ table has no reset. A write to LAMBDA gets an ERROR response, and the
entry keeps its value, unless STATUS.STOPPED is set in the cycle of the data
phase. STOPPED is set only after a four-phase handshake: clearing RUN raises a
stop request, the ``clk`` domain closes the intake, lets any pending λ lookup
finish and then acknowledges, and the acknowledgement returns through two
``hclk`` flops. Setting RUN clears STOPPED at once, in the same cycle as the
write's data phase, so a λ write right after a write that sets RUN gets
ERROR. A new stop request waits until the acknowledgement of the previous one
has fallen. The table is read by the ``clk`` domain only while the intake is
open, and written only while it is closed, so a λ never changes while it is
being looked up.

MB_COUNT and FIN_DROPS count events from the ``clk`` domain, each carried to
``hclk`` by a four-phase request and acknowledgement. An event that is in
flight when ``ahb_hresetn`` is released may be counted after the reset.
LANE_BUSY and HELD are levels passed through two ``hclk`` flops.

Sensor
------

The thermal sensor macro ``thermal_sensor`` (instance ``u_tsens``) runs on
``sens_clk`` at 25 MHz. TSENS_CTRL.ENABLE passes through two ``sens_clk``
flops and a third flop to the macro's enable, which the sensor samples with
2 ns of setup. The macro drives a 12-bit code with a valid pulse 5 ns after a
``sens_clk`` edge, and the interface captures them on the next edge. A captured
code goes to ``hclk`` by a four-phase request and acknowledgement with the
data held until the acknowledgement returns; both sides reset to idle. While
``scan_en`` is high the macro's clock is gated off and its enable is forced
low. ``temp_alarm`` goes from the macro to the west edge with no logic.

Resets
------

Each reset acts on its own domain only.

``rst_n`` alone resets the intake, the staging buffers, the lanes (context
states, neighbour data and the MB tag), the merge and the ``clk`` side of every
crossing. Partial and complete MBs are lost. After ``rst_n`` is released the
intake stays closed with STATUS.HELD set until the ``clk`` domain has seen RUN
at 0 and then at 1; software must clear RUN and set it again, and the search
must restart each lane at the first MB of a new slice, one whose slice
number no earlier slice of the picture used. The first MB after the reset
has tag 0. cabac_init_idc 3 is never sent; the result is then undefined. The AHB registers, the λ
table and the counters keep their values.

``ahb_hresetn`` alone clears CTRL and TSENS_CTRL and the counters, and raises
a stop request. The ``clk`` domain closes the intake at the next beat, keeps
partial MBs and lets the lanes finish the MBs they hold. STATUS.STOPPED rises
once the stop is acknowledged. The first transfer after the release of
``ahb_hresetn`` is served normally.

``sens_rst_n`` alone resets the sensor interface's ``sens_clk`` side. No code
is reported for a conversion that was cut by the reset, and no code is
reported twice. The macro's enable is low until TSENS_CTRL.ENABLE has passed
the synchroniser again.

No port accepts a transfer while the logic behind it is in reset.
``cand_ready`` and ``dec_valid`` fall within three ``clk`` edges of ``rst_n``
asserting at the pin (the reset passes a two-flop synchroniser) and stay low
until it is released, final decisions are ignored from the same edge, and the
AHB slave ignores transfers while ``ahb_hresetn`` is asserted. A code whose
request is in flight when ``ahb_hresetn`` is released is acknowledged but not
reported, so a code can be lost at that reset but is never reported twice.
After ``sens_rst_n`` the sensor enable follows TSENS_CTRL.ENABLE from the
first ``sens_clk`` edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a final decision in the cycle that its lane's reset is asserted
     - ignored, not counted
   * - a final decision for a lane that waits for none, or with a wrong tag
     - dropped, FIN_DROPS counts it
   * - two final decisions for one lane in consecutive cycles
     - the first commits if it matches, the second is dropped
   * - a λ write while RUN is set or before STOPPED
     - ERROR, the entry keeps its value
   * - a λ write in the cycle after a write that sets RUN
     - ERROR
   * - a write that clears RUN and a beat in the same ``clk`` cycle
     - the beat is taken; RUN reaches the intake two or three ``clk`` cycles
       later
   * - decision beats of two lanes ready together
     - whole MBs in round-robin order, starting after the lane served last
   * - beats for a lane whose two buffers are both in use
     - they wait in the lane's two holding entries; then ``cand_ready`` falls
       for every lane
   * - ``dec_ready`` low
     - the merge holds its beat; lanes with finished MBs wait for the merge

Lane partition boundary
-----------------------

Each lane is the hardened block ``re_lane`` (instances ``u_lane0`` to
``u_lane3``). Every signal that crosses its boundary is registered on both
sides, in the lane and in the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset synchroniser
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     -
     - four scan chains on ``clk``
   * - ``stg_valid``
     - in
     - 1
     - the lane's read buffer holds a complete MB
   * - ``stg_release``
     - out
     - 1
     - one-cycle pulse: the lane has finished with its read buffer
   * - ``stg_rd_en``, ``stg_rd_addr[7:0]``
     - out
     -
     - staging word read
   * - ``stg_rd_data[63:0]``
     - in
     - 64
     - read data, valid at the port three cycles after the address
   * - ``ldec_valid``, ``ldec_data[112:0]``
     - out
     -
     - decision beats, bits [112:0] of the decision beat format
   * - ``ldec_credit``
     - in
     - 1
     - one-cycle pulse: the merge can take the next four beats
   * - ``lfin_valid``, ``lfin_data[15:0]``
     - in
     -
     - final decision for this lane: ``fin_data[17:2]``
   * - ``lfin_drop``
     - out
     - 1
     - one-cycle pulse: a final decision was dropped
   * - ``lmb_done``
     - out
     - 1
     - one-cycle pulse: an MB was committed
   * - ``lbusy``
     - out
     - 1
     - the lane holds an MB or waits for its final decision

Staging words of one MB: candidate word ``w`` (0 to 2) of the beat for
(partition ``p``, list ``l``) is at address ``3(41l + p) + w`` and holds beat
bits ``[64w+63:64w]``. The header of the MB's first counted beat is at address 246 (the lane
ignores its partition and list fields) and the λ at address 247 (bits
[15:0]). A P MB leaves addresses 123 to 245 unwritten. A lane starts
with one credit after reset, and the merge sends a credit each time it has
sent one of the lane's MBs.

The lane reads the staging buffer only after ``stg_valid``, and pulses
``stg_release`` once it has read all it needs of the MB. The top then swaps
that lane's buffers if the fill buffer is complete. After a release in cycle
``c``, ``stg_valid`` may still be high in ``c+1``, is low in ``c+2`` and can
rise again from ``c+3``, so the lane ignores it in ``c+1`` and ``c+2``.
