Aktobe-RE interface
===================

Aktobe-RE prices the inter partition shapes of H.264 macroblocks (MBs) for
four pictures at once, one per lane. The motion search streams candidates in,
the subsystem returns four decision beats per MB, and the mode decision sends
the final outcome back so that each lane can commit its context states and
neighbour data. This document gives everything that is visible at the ports
and registers of ``re_top`` and at the boundary of the hardened lane
``re_lane``. The pricing itself is defined in the functional specification.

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
     - active low, may assert and release at any time, passes a two-flop
       synchroniser on ``clk``
   * - ``hclk``
     - 300 MHz
     - ``ahb_hresetn``
     - active low, asserted and released on an ``hclk`` edge as AHB-Lite
       requires, used directly as a synchronous reset
   * - ``sens_clk``
     - 25 MHz
     - ``sens_rst_n``
     - active low, may assert and release at any time, passes a two-flop
       synchroniser on ``sens_clk``

The three clocks are asynchronous to each other. This document holds at the
rated frequencies. The handshakes work at any ratio of the clocks, but the
counters count every event only while ``hclk`` runs at least a fortieth of
``clk`` (Counters). Every flop has a synchronous reset or none, so a clock
must run while its reset is held, and a reset must be held for at least four
cycles of its own clock.

Because of the synchroniser, ``rst_n`` reaches the flops late. When ``rst_n``
falls before ``clk`` edge 1 with the setup of that edge met, the top's flops
take their reset values at edge 3 and the lanes' flops at edge 5 (one flop in
the top and one in the lane carry the reset to the lanes). When ``rst_n``
rises before edge 1, the top's flops run normally from edge 3 and the lanes'
from edge 5. A change inside the setup window of edge 1 moves all of this by
one edge. ``sens_rst_n`` acts on the ``sens_clk`` flops at edge 3 in the same
way. Below, "the ``clk`` domain is in reset" means the top's flops from edge 3
after the fall to edge 2 after the rise.

Top ports
---------

The Reset column gives the value that an output holds while the logic that
drives it is in reset. Inputs have no entry, and an output without one has no
defined reset value.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``clk``
     - in
     - 1
     - clock
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - main reset, active low
   * - ``cand_valid``
     - in
     - 1
     - clk
     -
     - candidate beat valid
   * - ``cand_ready``
     - out
     - 1
     - clk
     - 0
     - registered, every lane can take one more beat
   * - ``cand_data``
     - in
     - 256
     - clk
     -
     - candidate beat
   * - ``dec_valid``
     - out
     - 1
     - clk
     - 0
     - decision beat valid
   * - ``dec_ready``
     - in
     - 1
     - clk
     -
     - decision beat accepted when high with ``dec_valid``
   * - ``dec_data``
     - out
     - 128
     - clk
     - holds
     - decision beat
   * - ``fin_valid``
     - in
     - 1
     - clk
     -
     - final decision valid, no ready
   * - ``fin_data``
     - in
     - 48
     - clk
     -
     - final decision
   * - ``hclk``
     - in
     - 1
     - clock
     -
     - AHB-Lite clock
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     -
     - AHB-Lite reset, active low
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     -
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     -
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     -
     - transfer type, only bit 1 is decoded
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     -
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     -
     - transfer size, 2 (32 bits) is the only legal value
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     -
     - write data, bits [15:0] are used
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     -
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 1
     - low only in the first cycle of an ERROR response
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0
     - high in both cycles of an ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - 0
     - read data, 0 outside the data phase of a read
   * - ``sens_clk``
     - in
     - 1
     - clock
     -
     - thermal sensor reference clock
   * - ``sens_rst_n``
     - in
     - 1
     - async
     -
     - sensor interface reset, active low
   * - ``temp_alarm``
     - out
     - 1
     - none
     - not reset
     - over-temperature alarm, straight from the sensor macro
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 20
     - by chain
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - by chain
     -
     - scan chain outputs

Chains 0 to 15 belong to the lanes. Lane ``k`` owns chains ``4k`` to
``4k+3`` on ``clk``, and the top wires ``scan_in[4k+i]`` and
``scan_out[4k+i]`` straight to the lane's chain ``i``. Chains 16 and 17 are
the top's own on ``clk``, chain 18 is on ``hclk`` and chain 19 on
``sens_clk``. Every chain is stitched in the flow. In the RTL the lanes tie
their ``scan_out`` low, ``scan_out[19:16]`` is tied low and ``scan_in[19:16]``
is unused, so the scan ports carry nothing before stitching.

Candidate stream
----------------

A beat is transferred on a ``clk`` edge where ``cand_valid`` and
``cand_ready`` are both high. ``cand_ready`` comes from a flop and never
depends on ``cand_data`` in the same cycle. ``cand_valid`` may rise and fall
in any cycle, since nothing is taken without ``cand_ready``. One beat carries
one (partition, list) pair of one MB for one lane.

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

Partition indices follow the coding order of the shapes. 0 is the 16x16
partition, 1 and 2 the upper and lower 16x8, 3 and 4 the left and right 8x16,
and ``5 + 9b + k`` belongs to 8x8 block ``b`` (raster order), where ``k`` is 0
for 8x8, 1 and 2 for the upper and lower 8x4, 3 and 4 for the left and right
4x8, and 5 to 8 for the 4x4 blocks in raster order.

A P MB has 41 beats (list 0) and a B MB 82. The intake counts the beats of
each lane, and an MB ends with its 41st or 82nd counted beat, by the slice
type of its first counted beat. The next counted beat for that lane starts
the next MB, so every beat of one MB must be sent before any beat of the
lane's next MB. Within an MB the beats may come in any order and may be
interleaved with beats of other lanes. All beats of one MB carry the same
header apart from partition and list, and each (partition, list) pair is sent
exactly once. MBs of one lane come in raster order. A beat with a partition
index above 40, or with list 1 and the slice type bit of its own header at P,
is accepted and discarded without being counted.

The intake holds two beats per lane besides the beat that the lane's writer
is working on. ``cand_ready`` is high in a cycle only if every lane could
take a beat even if the previous cycle's beat went to it, so a burst to one
lane takes three beats back to back and then one beat in three on average.
The search should interleave the four lanes beat by beat, and the stream then
runs at one beat per cycle. When a lane's fill buffer is complete and its read
buffer is still in use, the lane's beats wait in its holding entries and
``cand_ready`` falls for all lanes. Beats are taken in stream order, with no
reordering.

``cand_ready`` is also low while the ``clk`` domain is in reset, while the
stop request from the AHB block is high as seen through its synchroniser
(CTRL.RUN clear, see Registers), and while the intake is held after a
main-clock reset (see Resets). Closing can fall in the middle of an MB.
Partial MBs stay in their buffers with their stored λ, and setting RUN again
resumes them.

The λ of an MB is read from the λ table by the slice QP of the MB's first
counted beat (entry 51 for a QP above 51) in the cycle after that beat is
taken, and it is stored with the MB. Later beats of the MB do not read the
table again. The lookup register samples the table in every cycle, but only
the value taken for a first counted beat is kept.

Decision stream
---------------

A beat is transferred on a ``clk`` edge where ``dec_valid`` and ``dec_ready``
are both high. ``dec_valid`` and ``dec_data`` hold while ``dec_ready`` is low.
Each lane returns four beats per MB, one per shape in the order 16x16, 16x8,
8x16, 8x8. The four beats of one MB leave back to back, in consecutive
transfers, and a new beat is loaded in every cycle in which the previous one
is taken. The first beat of the next MB is loaded two edges after the last
beat of the previous one at the earliest, so with ``dec_ready`` held high
``dec_valid`` is low for at least one cycle between two MBs. Between lanes
the merge serves whole MBs in round-robin order, starting after the lane it
served last (lane 0 first after reset). MBs of one lane leave in their
order, and which lane's MB comes next depends only on when each lane's four
beats are complete in the merge.

.. list-table:: Decision beat (128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - J = D + ((λ × R) >> 13), below 2\ :sup:`21`, or ``0xFFFFFFFF`` for
       a shape with no valid choice
   * - ``[51:32]``
     - R, in 1/32 bit, below 2\ :sup:`17`, so bits [51:49] are 0
   * - ``[71:52]``
     - D, the sum of the chosen SADs
   * - ``[72+3i+2:72+3i]``, i = 0..3
     - choice i as {list, ref_idx[1:0]}: partition i of the 16x16, 16x8 and
       8x16 shapes (unused entries 0), 8x8 block i of the 8x8 shape
   * - ``[91:84]``
     - sub-type of 8x8 block i at ``[85+2i:84+2i]`` (0 8x8, 1 8x4, 2 4x8,
       3 4x4), 0 in the other shapes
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

``fin_valid`` and ``fin_data`` are sampled on every ``clk`` edge, and there
is no ready.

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
     - reserved, not read

A lane waits for at most one final decision, for the MB whose four decision
beats it has sent. A final decision is committed when its lane waits, its
tag equals the waiting MB's tag and its outcome fits the slice type.
Otherwise it is dropped and FIN_DROPS counts it. That covers a lane that
waits for none, a wrong tag, and outcome 4 in a B slice or 5 or 6 in a P
slice. The lane does not check the intra mb_type. A value above 25 must never
be sent, because the lane commits it and the committed states are then
undefined.

Take the edge at which ``fin_valid`` is sampled at the pin as edge 0. The
south input flop takes the final decision at edge 0, a repeater flop near the
lane at edge 1 and the lane's input flop at edge 2. The lane decides in the
next cycle, writes the committed context states, the left registers and the
D register at edge 4 and the line SRAMs at edge 5, so the commit is complete
within six ``clk`` cycles. The lane reports the commit to the top at edge 5,
and a drop at edge 3, and starts its next MB only after the commit.

The lane starts to wait in the cycle after its fourth decision beat has left
the lane's output flop. At the lane's ports, a final decision commits if
``lfin_valid`` is high in the cycle in which ``ldec_valid`` carries its MB's
fourth beat or later, and it is dropped if ``lfin_valid`` is high earlier. A
final decision should be sent only after the fourth decision beat of its MB
has been transferred on ``dec_*``. It then always finds the lane waiting,
because that beat needs at least four more edges to reach ``dec_data``. One
sent earlier is committed only if it reaches the lane's input flop after the
lane has started to wait, and is dropped otherwise.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. A transfer is sampled in its
address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are
high, so SEQ is served as NONSEQ and BUSY as IDLE. Only 32-bit accesses
(``ahb_hsize`` = 2) at word-aligned addresses are supported. Any other size,
and a misaligned address, gets an ERROR response at any address and has no
effect, so an ERROR read does not clear TSENS_CODE.NEW. Reads of unmapped
addresses return 0, and writes to them or to read-only registers are ignored,
both with OKAY. Reserved fields read as 0 and ignore writes, and so
``ahb_hwdata[31:16]`` is never used. Every response is zero wait state except
ERROR, which takes two cycles as AHB-Lite requires. ``ahb_hreadyout`` is low
and ``ahb_hresp`` high in the first cycle, and both are high in the second.
No transfer is sampled in the first cycle, since ``ahb_hready`` is then low. A
write's data is taken in its data phase, and a read in the next data phase
returns the new value. ``ahb_hrdata`` is 0 outside the data phase of a read
and during an ERROR.

.. list-table:: Register map (every bit not listed is reserved and reads 0)
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
     - Side effects
   * - 0x000
     - CTRL
     - [0]
     - RUN
     - RW
     - 0
     - open the candidate intake
     - a write that changes RUN moves the stop request (see Run control)
   * - 0x004
     - STATUS
     - [0]
     - STOPPED
     - RO
     - none
     - the ``clk`` domain has acknowledged the stop request
     -
   * - 0x004
     - STATUS
     - [1]
     - HELD
     - RO
     - none
     - the intake is held after a main-clock reset
     -
   * - 0x004
     - STATUS
     - [7:4]
     - LANE_BUSY
     - RO
     - none
     - bit 4+k is set while lane k reads an MB from staging, holds the
       header of its next MB, prices an MB or waits for its final decision.
       It follows the lane's ``lbusy`` (Lane partition boundary)
     -
   * - 0x008
     - FIN_DROPS
     - [31:0]
     - COUNT
     - RO
     - 0
     - dropped final decisions of all lanes, wrapping
     -
   * - 0x010 + 4k, k = 0..3
     - MB_COUNT[k]
     - [31:0]
     - COUNT
     - RO
     - 0
     - MBs committed by lane k, wrapping
     -
   * - 0x020
     - TSENS_CTRL
     - [0]
     - ENABLE
     - RW
     - 0
     - run the sensor
     - the macro's enable follows three or four ``sens_clk`` edges later
   * - 0x024
     - TSENS_CODE
     - [11:0]
     - CODE
     - RO
     - 0
     - last code delivered
     -
   * - 0x024
     - TSENS_CODE
     - [16]
     - NEW
     - RO
     - 0
     - set when a code is delivered
     - a read of TSENS_CODE with OKAY clears it, unless a code is delivered
       in the same cycle
   * - 0x024
     - TSENS_CODE
     - [24]
     - ALARM
     - RO
     - none
     - the sensor's alarm through two ``hclk`` flops
     -
   * - 0x100 + 4q, q = 0..51
     - LAMBDA[q]
     - [15:0]
     - VALUE
     - RW
     - none
     - λ for slice QP q, in 1/256
     - a write gets ERROR and the entry keeps its value unless
       STATUS.STOPPED is set in the write's data phase

Every other address from 0x000 to 0xFFC is unmapped, 0x1D0 to 0x1FC included.
STATUS has no reset of its own. Its three fields come from the ``clk`` domain
through flops without reset, so they are defined once ``clk`` and ``hclk``
have run for a few cycles after the resets. STOPPED is the AND of the stop
request and the acknowledgement returned through two ``hclk`` flops. HELD and
LANE_BUSY are the ``clk`` domain's levels through two ``hclk`` flops, and
LANE_BUSY passes the top's input flop from the lane before that. After a
main-clock reset HELD reads 1 and LANE_BUSY 0.

Run control
~~~~~~~~~~~

RUN opens the intake through a four-phase handshake. While RUN is clear the
AHB block holds a stop request high. The ``clk`` domain takes it through two
flops, closes the intake (``cand_ready`` falls one edge later), lets the beats
it has taken reach their buffers and then acknowledges. The acknowledgement
returns through two ``hclk`` flops, and STOPPED is set while both the request
and the returned acknowledgement are high. Writing RUN = 1 drops the request
at the end of the write's data phase, so a STATUS read or a λ write in the
next data phase already sees STOPPED clear. Writing RUN = 0 raises the request
at the end of the data phase, or later once the acknowledgement of the
previous request has fallen, so a stale acknowledgement can never set STOPPED.

The ``clk`` domain acknowledges once ``cand_ready`` is low, no beat is in its
input flop and every lane's holding entries and writer are empty. An MB that
is complete in a fill buffer and waits for the swap does not delay STOPPED,
but beats of a lane's next MB in its holding entries do. That can last until
the lane has committed the MB it is pricing and read the next one, so it can
depend on final decisions arriving. Once given, the acknowledgement stays
high until the request falls.

A write to LAMBDA gets an ERROR response, and the entry keeps its value,
unless STOPPED is set in the cycle of the data phase. The intake uses the
table only for a beat that it takes while it is open, and it is written only
while the intake is closed and acknowledged, so a λ never changes while it is
used. LAMBDA reads are always served.

Counters
~~~~~~~~

MB_COUNT and FIN_DROPS count events from the ``clk`` domain. Each counter has
a ``clk`` side that gathers events in an 8-bit count and hands the gathered
count to ``hclk`` by a four-phase request and acknowledgement, with the count
held until the acknowledgement returns, and ``hclk`` adds it in one cycle. A
counter can therefore step by more than one. Events of the cycle in which a
hand-over starts go into the next hand-over, so none is lost. A lane's report
of a commit passes the top's input flop, the gathering flop and the request
flop on ``clk``, two synchroniser flops on ``hclk`` and the counter itself.
An event is added at most one whole hand-over (six ``hclk`` and six ``clk``
cycles) plus this path after it happens. The 8-bit count gathers at most 255
events during one hand-over, which holds while ``hclk`` runs at least a
fortieth of ``clk``.

Sensor
------

The thermal sensor macro ``thermal_sensor`` (instance ``u_tsens``) runs on
``sens_clk`` at 25 MHz. TSENS_CTRL.ENABLE passes two ``sens_clk`` flops and a
third flop to the macro's enable, which the sensor samples with 2 ns of setup.
The macro drives a 12-bit code with a valid pulse 5 ns after a ``sens_clk``
edge, and the interface captures them at the next edge. A captured code goes
to ``hclk`` by a four-phase request and acknowledgement with the code held
until the acknowledgement returns. A code that arrives while a handshake is in
flight waits in the capture register, where a newer one replaces it.
TSENS_CODE takes each delivered code and sets NEW. While ``scan_en`` is high
the macro's clock is gated off and its enable is forced low. ``scan_en`` is
for test. While it is high, and until each domain has been reset after it, the
registers and TSENS_CODE are undefined. ``temp_alarm`` goes from the macro to
the west edge with no logic, and TSENS_CODE.ALARM is the same signal through
two ``hclk`` flops.

Clearing ENABLE stops conversions once the low enable has reached the macro,
three or four ``sens_clk`` edges after the write, and a code that the macro
finished before that is still delivered.

Resets
------

Each reset acts on its own domain only, and the three may come in any order.
No port accepts a transfer while the logic behind it is in reset, as the
table shows. Edge numbers are those of Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Port
     - While its domain is in reset
   * - ``cand_ready``
     - low from edge 3 after ``rst_n`` falls (edge 4 at the latest), and it
       stays low after the release while the intake is held
   * - ``dec_valid``
     - low from edge 3 after ``rst_n`` falls (edge 4 at the latest) until
       the release, and then low until a lane sends a beat
   * - ``fin_valid``
     - ignored at edges 2 after the fall to 2 after the rise, and not
       counted. A final decision sampled at edge 3 after the rise reaches its
       lane at edge 5, the lane's first edge out of reset, and is dropped and
       counted there
   * - AHB-Lite
     - a transfer whose address phase is sampled while ``ahb_hresetn`` is low
       is ignored, with ``ahb_hreadyout`` high, ``ahb_hresp`` low and
       ``ahb_hrdata`` 0. A transfer in the first cycle after the release is
       served normally
   * - sensor code
     - no code is delivered from the ``sens_clk`` side while it is in reset

Main-clock reset
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``rst_n`` alone
   * - Synchronisation
     - a two-flop synchroniser on ``clk`` for assertion and release. The
       top's flops see it at edge 3, and the lanes' at edge 5 through one
       more flop in the top and one in the lane
   * - Clears
     - the intake's input valid, beat counts, holding-entry pointers,
       writers and write enables, ``cand_ready`` (0) and HELD (1), the buffer
       state of every staging pair (``stg_valid`` 0), the merge's beat
       counts, round-robin pointer, output state, ``dec_valid`` and credits,
       the valid flops of the final-decision path, the top's flops for the
       lanes' status, and the ``clk`` side of every counter hand-over. In
       each lane it clears the fetch, sequencer, walk, pricing and commit
       control, the tag counter (0) and the output stage, which restarts
       with one credit
   * - Keeps
     - the staging and line SRAMs, every data register (holding entries,
       header and λ registers, merge beat slots, ``dec_data``, the repeater
       data flops), the committed context states, the left and D registers,
       the λ table and everything on ``hclk`` and ``sens_clk``
   * - Seen on ``hclk``
     - HELD reads 1 and LANE_BUSY 0. The acknowledgement follows the
       synchronised stop request, so STOPPED equals the request and λ writes
       are served while RUN is clear. MB_COUNT and FIN_DROPS step at most
       once more, for a hand-over in flight
   * - Seen on ``sens_clk``
     - nothing

Partial and complete MBs are lost, and so are beats taken at edges 1 and 2,
decision beats still inside the subsystem, and an MB waiting for its final
decision. A final decision sampled at edge 1 still reaches its lane before
the lane's reset. If the lane waits for it, it updates the committed states
and the left and D registers at edge 5 but not the line, and it is not
counted. Commits and drops that the ``clk`` side has not yet handed to
``hclk`` are not counted, and a hand-over that is in flight is counted once
or not at all.

After the release the intake stays closed with STATUS.HELD set until the
``clk`` domain has seen the stop request high and then low. Software must
therefore clear RUN, if it was set, and set it again. The search must restart
each lane at the first MB of a new slice, one whose slice number no earlier
slice of the picture used. The slice start initialises the context states,
and the new slice number makes the neighbour data left from before the reset
unavailable. The first MB after the reset has tag 0.

AHB reset
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``ahb_hresetn`` alone
   * - Synchronisation
     - none. The reset is asserted and released on an ``hclk`` edge, as
       AHB-Lite requires, and acts directly as a synchronous reset. A
       synchroniser would drop the first transfers after the release
   * - Clears
     - CTRL (so the stop request rises), TSENS_CTRL, FIN_DROPS, MB_COUNT,
       TSENS_CODE, the data-phase and ERROR state, and the ``hclk`` side of
       the counter and sensor hand-overs
   * - Keeps
     - the λ table, the synchronisers that feed STATUS, and everything on
       ``clk`` and ``sens_clk``
   * - Seen on ``clk``
     - the stop request rises at the first reset edge. The intake closes
       three or four ``clk`` edges later, keeps partial MBs and acknowledges
       as in Run control. The lanes price, send and commit the MBs they hold,
       so decisions and final decisions go on as before. Counter events
       gather on the ``clk`` side
   * - Seen on ``sens_clk``
     - the cleared ENABLE reaches the macro three or four edges later and
       stops it. A code whose request is up waits for the acknowledgement

A transfer whose data phase is under way when ``ahb_hresetn`` is first
sampled low still gets its response in that cycle. A read returns its data.
A write to CTRL or TSENS_CTRL is lost to the reset, but a λ write is taken if
STOPPED is set, because the table has no reset. An ERROR that starts in that
cycle ends with ``ahb_hresp`` low in its second cycle.

The counters start again from 0, but the ``clk`` side keeps gathering while
``ahb_hresetn`` is low and hands over after the release. MB_COUNT and
FIN_DROPS then include the events of the reset period and can include one
batch that was already counted before the reset. The gathered count is 8 bits
wide, so a reset during which one counter gathers more than 255 events loses
multiples of 256. A sensor code whose request is up at the release is
acknowledged but not delivered, so a code can be lost at this reset but is
never delivered twice. After the release RUN is 0, and STOPPED may already be
set in the first cycle if the ``clk`` domain acknowledged during the reset, so
a λ write can be served at once.

Sensor reset
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``sens_rst_n`` alone
   * - Synchronisation
     - a two-flop synchroniser on ``sens_clk`` for assertion and release,
       seen at edge 3 as for ``rst_n``
   * - Clears
     - the flop that drives the macro's enable (low), and the pending flag
       and request of the code hand-over
   * - Keeps
     - the capture register, the code on offer, the enable synchroniser and
       the macro itself, which has no reset
   * - Seen on ``hclk``
     - no new code. A code whose request was already up is delivered once.
       TSENS_CODE keeps its value, and ALARM keeps following the macro
   * - Seen on ``clk``
     - nothing

The low enable ends any conversion, and no code is delivered for it. A code
captured but not yet offered is lost. From the first ``sens_clk`` edge after
the reset the enable follows TSENS_CTRL.ENABLE again, since the enable's
synchroniser has no reset and already holds it.

Where requests meet
-------------------

Every place where two requests can meet on one address or resource is listed
below with its outcome, and with the module that decides it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Module
   * - an AHB write and a read of the same register in consecutive
       transfers (the read's address phase overlaps the write's data phase)
     - the read returns the written value
     - ``re_ahb_regs``
   * - a write to a register or field that hardware updates (STATUS,
       FIN_DROPS, MB_COUNT, TSENS_CODE)
     - every one of them is read-only. The write is ignored with OKAY, and
       the hardware update goes on
     - ``re_ahb_regs``
   * - a counter read in the cycle in which ``hclk`` adds a count
     - the read returns the value before the addition, never a torn value
     - ``re_ahb_regs``
   * - a STATUS read while the ``clk`` domain's levels change
     - each of HELD and LANE_BUSY[k] passes its own synchroniser, so one
       read can mix bits from adjacent ``clk`` cycles
     - ``re_ahb_regs``
   * - a new sensor code and the TSENS_CODE read that would clear NEW in
       the same ``hclk`` cycle
     - the read returns the previous code and NEW as it was. The new code is
       stored and NEW stays set
     - ``re_ahb_regs``
   * - a second code before the first was read
     - the newer code replaces CODE and NEW stays set
     - ``re_ahb_regs``
   * - a λ write while RUN is set or before STOPPED
     - ERROR, the entry keeps its value
     - ``re_ahb_regs``
   * - a λ write in the data phase after a write that sets RUN
     - ERROR
     - ``re_ahb_regs``
   * - a LAMBDA read and the intake's lookup of the same entry
     - both served, since the table has separate read ports
     - ``re_lambda``
   * - a λ write and the intake's lookup of the same entry
     - they cannot meet in use. The lookup register samples the table in
       every ``clk`` cycle, but its value is kept only for a beat taken while
       the intake is open, and the acknowledgement that STOPPED needs waits
       until that beat has left the input flop
     - ``re_lambda``, ``re_top_intake``
   * - a write that clears RUN and a beat in the same ``clk`` cycle
     - the beat is taken. The request reaches the intake two or three
       ``clk`` edges after the write's data phase ends, and ``cand_ready``
       falls one edge later
     - ``re_top_intake``
   * - RUN cleared and set again before the acknowledgement fell, or set
       again before STOPPED
     - the order is free. Setting RUN drops the request at once, and the
       intake reopens when the synchronised request falls. A new request
       waits for the old acknowledgement to fall, so no stale
       acknowledgement sets STOPPED
     - ``re_ahb_regs``
   * - the intake writes a lane's staging and the lane reads it
     - never the same SRAM. The writer fills one buffer of the pair while
       the lane reads the other. They swap only when the fill buffer holds a
       complete MB and the lane has released its read buffer after its last
       read landed. The last write of an MB and the swap can fall in one
       cycle, and the write goes to the buffer that then becomes the read
       buffer, two or more cycles before the lane can read it
     - ``re_stage``
   * - a release and the last write of the next MB in the same cycle
     - the buffers swap in that cycle and ``stg_valid`` is low for exactly
       one cycle
     - ``re_stage``
   * - two beats with the same (partition, list) in one MB
     - outside the interface. The second overwrites the first and counts as
       one more beat, so the MB ends one beat early
     - ``re_top_intake``
   * - beats for a lane whose two buffers are both in use
     - they wait in the lane's two holding entries, then ``cand_ready``
       falls for every lane
     - ``re_top_intake``
   * - the commit of MB n and the line read of MB n+1 on a line SRAM
     - never in one cycle. The line is written at edge 5 of the commit (see
       Final decisions), and the lane starts MB n+1 only after that. Both requests come from one
       block in which the write has priority, and the macros are single-port
       and read-first
     - ``re_lane_nbr``, ``re_lane_seq``
   * - the commit of MB n, which overwrites line address x, and MB n+1 at
       column x + 1, which needs that word's bottom-right block as D
     - at the commit the lane copies the bottom-right block of the word it
       read for MB n into the D register, so MB n+1 sees the value from
       before the commit
     - ``re_lane_nbr``
   * - the commit of the committed states and the slice-start
       initialisation of the next MB
     - never in one cycle, since the initialisation starts with the next
       MB's line read
     - ``re_lane_ctx``, ``re_lane_seq``
   * - decision beats of several lanes ready together
     - whole MBs in round-robin order, starting after the lane served last
     - ``re_merge``
   * - beats of several lanes arriving at the merge in one cycle
     - all are taken, since every lane has its own four-beat buffer
     - ``re_merge``
   * - ``dec_ready`` low
     - the merge holds its beat, and lanes with finished MBs wait for the
       merge
     - ``re_merge``
   * - a lane's next MB and its previous MB still in the merge
     - the lane sends the next MB's first beat only after the credit, which
       the merge gives once the previous MB's last beat is in its output
       register, so the two never share the lane's buffer
     - ``re_merge``, ``re_lane_out``
   * - a final decision while the ``clk`` domain is in reset
     - ignored, not counted
     - ``re_fin``
   * - a final decision for a lane that waits for none, or with a wrong tag
       or an outcome that does not fit
     - dropped, FIN_DROPS counts it
     - ``re_lane_seq``
   * - a final decision with ``lfin_valid`` high in a cycle before the one in
       which ``ldec_valid`` carries its MB's fourth beat
     - dropped and counted, since the lane starts to wait one cycle after
       that beat has left its output flop. With ``lfin_valid`` high in that
       cycle or later it commits
     - ``re_lane_seq``
   * - two final decisions for one lane in consecutive cycles
     - the first commits if it matches and the second is dropped. If the
       first is dropped, the second is judged on its own
     - ``re_lane_seq``
   * - final decisions for different lanes in consecutive cycles
     - each goes to its own lane, and each lane judges its own
     - ``re_fin``
   * - events of several lanes in one cycle
     - each MB_COUNT counts its own lane, and FIN_DROPS adds all of them
     - ``re_top``
   * - an event in the cycle in which a counter hand-over starts
     - it goes into the next hand-over and is not lost
     - ``re_event_sync``
   * - a code that ends while its predecessor's handshake is in flight
     - it waits in the capture register. A newer one replaces it, and the
       code left there is sent when the handshake is idle
     - ``re_tsens_if``
   * - a code captured in the cycle in which the hand-over of the previous
       one starts
     - the hand-over takes the previous code, and the new one waits for the
       next hand-over
     - ``re_tsens_if``

Lane partition boundary
-----------------------

Each lane is the hardened block ``re_lane`` (instances ``u_lane0`` to
``u_lane3``). Every signal that crosses its boundary is registered on both
sides, in the lane and in the top. The Reset column gives the value that the
driving side holds while it is in reset. Lane ``k`` takes
``scan_in[4k+3:4k]`` and drives ``scan_out[4k+3:4k]`` of the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Reset
     - Function
   * - ``clk``
     - in
     - 1
     - clock
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     - clk
     -
     - synchronous reset, active low, from a flop after the top's reset
       synchroniser. The lane registers it once more
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - clk
     -
     - inputs of the lane's four scan chains
   * - ``scan_out``
     - out
     - 4
     - clk
     -
     - outputs of the lane's four scan chains, tied low before stitching
   * - ``stg_valid``
     - in
     - 1
     - clk
     - 0
     - the lane's read buffer holds a complete MB
   * - ``stg_release``
     - out
     - 1
     - clk
     - 0
     - one-cycle pulse, the lane has finished with its read buffer
   * - ``stg_rd_en``
     - out
     - 1
     - clk
     - 0
     - staging word read
   * - ``stg_rd_addr``
     - out
     - 8
     - clk
     - 0
     - staging word address
   * - ``stg_rd_data``
     - in
     - 64
     - clk
     -
     - read data, see Staging reads
   * - ``ldec_valid``
     - out
     - 1
     - clk
     - 0
     - decision beat valid, one cycle per beat
   * - ``ldec_data``
     - out
     - 113
     - clk
     - 0
     - decision beat, bits [112:0] of the decision beat format
   * - ``ldec_credit``
     - in
     - 1
     - clk
     - 0
     - one-cycle pulse, the merge can take the next four beats
   * - ``lfin_valid``
     - in
     - 1
     - clk
     - 0
     - final decision for this lane
   * - ``lfin_data``
     - in
     - 16
     - clk
     -
     - ``fin_data[17:2]`` of that final decision, held until the next one
       for this lane
   * - ``lfin_drop``
     - out
     - 1
     - clk
     - 0
     - one-cycle pulse, a final decision was dropped
   * - ``lmb_done``
     - out
     - 1
     - clk
     - 0
     - one-cycle pulse, an MB was committed
   * - ``lbusy``
     - out
     - 1
     - clk
     - 0
     - the lane reads an MB from staging, holds the header of its next MB,
       prices an MB or waits for its final decision. It rises with the MB's
       first staging read (the header at address 246) and, when no next MB
       is held, falls in the cycle after ``lmb_done``

Staging words
~~~~~~~~~~~~~

Candidate word ``w`` (0 to 2) of the beat for (partition ``p``, list ``l``) is
at address ``3(41l + p) + w`` and holds beat bits ``[64w+63:64w]``. The header
of the MB's first counted beat is at address 246 (the lane ignores its
partition and list fields) and the λ at address 247 (bits [15:0], the rest 0).
The intake writes both right after the three words of the first counted beat.
A P MB leaves addresses 123 to 245 as an earlier MB left them, and the lane
does not read them. The lane keeps only bits [42:0] of each candidate.

Staging reads
~~~~~~~~~~~~~

The read latency is set by the localparam ``READ_LATENCY`` of
``re_lane_fetch``, which is 6. When the lane's output flops present a read on
``stg_rd_en`` and ``stg_rd_addr`` in cycle ``c``, the top must present the
word on ``stg_rd_data`` in cycle ``c + READ_LATENCY - 2`` (``c + 4``), and the
lane's input flop holds it in cycle ``c + READ_LATENCY - 1``. In the top the
read passes an address flop, the SRAM and two data flops. The lane issues at
most one read per cycle and only as many as its four-beat buffer can take, so
the read path needs no flow control. ``re_stage`` must match this latency, and
a change on either side must change the other.

Buffer hand-over
~~~~~~~~~~~~~~~~

The lane reads its buffer only after it has seen ``stg_valid`` high, and
pulses ``stg_release`` once the last word it needs has landed. The release
passes two input flops in the top before it reaches the buffer state. If
``stg_release`` is high in cycle ``r``, ``stg_valid`` stays high up to cycle
``r + 2`` and is low in cycle ``r + 3``. The top swaps that lane's buffers in
cycle ``r + 2`` if the fill buffer is complete, or later when it becomes
complete, and raises ``stg_valid`` again in the cycle after the swap but
not before cycle ``r + 4``, so it is low for at least one cycle. The lane takes a new MB only after it has seen
``stg_valid`` low since its release.

Decision credits
~~~~~~~~~~~~~~~~

A lane starts with one credit after reset and spends it on the first beat of
an MB. The merge sends a credit each time it has moved the last beat of one of
the lane's MBs to its output register, so each lane has at most one MB in the
merge.

Differences from the plan
-------------------------

Three behaviours of the frozen RTL differ from the plan's description, and
this document follows the RTL. They are left as they are because none of
them loses a decision that the requirements ask for, and each would need an
RTL change and both layouts again.

.. list-table::
   :header-rows: 1

   * - Event
     - Plan
     - RTL
   * - ``ahb_hresetn`` pulse while RUN is set
     - the intake stops at the next MB boundary
     - the intake closes 3 to 4 ``clk`` edges after the stop request rises,
       in the middle of an MB if one is arriving, and keeps the partial MB
       in its buffer (see Run control)
   * - final decision for a lane while ``clk`` is in reset
     - dropped and counted in a status register
     - ignored and not counted, since the counters' ``clk`` side is in
       reset too
   * - λ writes
     - blocked by RUN and by a busy level held in flops that reset to busy
     - taken only while STOPPED is set. The acknowledgement flops have no
       reset, so STOPPED, HELD and LANE_BUSY are unknown until ``clk`` and
       ``hclk`` have run a few cycles after their resets, and during a
       ``clk`` reset alone λ writes are taken while RUN is clear
