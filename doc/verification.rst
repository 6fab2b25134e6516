Aktobe-RE verification
======================

Every result of a lane is checked against a reference model that implements
doc/function.rst bit for bit. The model prices the same candidates as the RTL,
produces the four decision beats of each MB and commits the final decision
that the testbench sends back, so the beats of later MBs also check the
committed context states and neighbour data. The vectors that the testbench
and the lane harness read are written by the model.

Reference model
---------------

The model lives in ``model/`` and needs only Python 3.11 and its standard
library.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``re_model.py``
     - the lane: header and candidate unpacking, neighbour availability,
       predictor, binarisations, the four walks, decision beats and the
       commit of all eight outcomes
   * - ``gen_tables.py``
     - writes ``re_tables.py`` and ``rtl/re_tables_pkg.sv`` from one set of
       tables, so the model and the RTL use the same ROM contents
   * - ``gen_vectors.py``
     - writes the cases in ``tests/cases/`` with fixed seeds
   * - ``check_cases.py``
     - reads the case files back, replays them through the model and
       compares every decision beat
   * - ``lane_words.py``
     - turns one lane's beats into the 248 staging words of each MB for the
       lane harness
   * - ``test_model.py``
     - hand-worked checks: the worked example of doc/function.rst,
       initialisation, context update, UEG3 strings, predictor rules,
       P skip, MinPositive, drop rules and staging addresses

One ``Lane`` object holds what a lane keeps between MBs: the 43 committed
states, the left MB, the row above by MB column, the D register and the MB
tag. ``Lane.price`` takes one MB and its λ and returns the four decision
beats, and ``Lane.final`` takes a 48-bit final decision and either commits it
or drops it by the rules of doc/interface.rst. The first MB after reset gets
tag 0.

The lane keeps the row above by MB column, so the D block of an MB is the one
that was read from the line while the MB to its left was priced. The model
keeps neighbour data the same way and also records the position of every
stored MB. If a neighbour inside the picture is not the MB that raster order
last committed at that place, the model stops with ``StreamError`` rather
than invent data. A lane therefore has to start at MB (0, 0) of a picture
after reset, and the cases always do.

The m and n values and transIdxLPS are typed in from ITU-T Rec. H.264,
Tables 9-12 to 9-33 and Table 9-45, for ctxIdx 14 to 23 and 27 to 59. The
rate table follows the formula of doc/function.rst. Its generator stops if a
value lies within 1e-6 of a rounding edge, because the result would then
depend on the floating-point library.

Vector files
------------

Each case is a folder ``tests/cases/<case>/`` with the files below. Every
value is one line of lower-case hex digits without a prefix.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
   * - ``meta.hex``
     - 8 lines of 8 digits: the MB counts of lanes 0 to 3, then their beat
       counts
   * - ``lane<k>_beats.hex``
     - one 256-bit candidate beat (64 digits) per line, in the order that
       lane ``k`` receives them
   * - ``lane<k>_dec.hex``
     - the expected decision beats, 128 bits (32 digits), four per MB in the
       order 16x16, 16x8, 8x16, 8x8, with lane field ``k``
   * - ``lane<k>_fin.hex``
     - one 48-bit final decision (12 digits) per MB, sent after the MB's
       fourth decision beat
   * - ``lambda.hex``
     - the 52 λ entries (4 digits), to be written before RUN is set

The beat count includes discarded beats (a partition index above 40, or list
1 in a P slice). A discarded beat is never the first beat of an MB, because
the first beat sets the MB's λ. The testbench sends each lane's beats in file
order and may interleave the lanes as it likes. Decision beats of one lane
must come back in file order.

Unless a case says otherwise, λ for QP ``q`` is ``round(256 * sqrt(0.85 *
2 ** ((q - 12) / 3)))``, which runs from 59 at QP 0 to 21362 at QP 51.

``lane_words.py`` writes one line of 16 digits per staging word, 248 lines
per MB. Words that a P MB leaves unwritten (123 to 245) are all ``x``. The
header word at 246 is the header of the MB's first counted beat, so its
partition and list fields are those of that beat.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - MBs per lane
     - Contents
   * - ``workload``
     - 40
     - B slices with 4 + 4 references in pictures 8 MBs wide, vector sizes
       from a few quarter-pels to about 500 pels, mostly the smallest J with
       some skip, direct and intra outcomes; the sustained run
   * - ``pslice``
     - 36 to 54, and 102 in lane 0
     - P slices with 1 to 4 references by lane, pictures 4 to 6 MBs wide
       and 3 high, in lane 0 also the first row and one MB of a picture 65
       MBs wide whose MBs (0, 0) and (64, 0) are 16x16 with different
       vectors, so that a line word read from 64 columns on changes a J, slices starting in mid-row and at the right edge, QP 0
       with λ 0 and QP 55 with λ 0xFFFF, vectors at the range ends, mvds far
       beyond the cutoff, SADs of 0 and 65535, invalid candidates, an MB
       whose 8x8 shape has D = 16 × 65535, blocks whose 4x4 sub-partitions
       are best on different references, outcomes 0 to 4 and 7
   * - ``bslice``
     - 18 to 30
     - B slices with mixed lists (16x8 and 8x16 with list 1 first and list 0
       second), every 8x8 combination of sub-type and list, outcomes 0 to 3
       and 5 to 7, varied colZero patterns, MBs at the right picture edge,
       slice edges
   * - ``short``
     - 2
     - lanes 0 and 2 P, lanes 1 and 3 B, beats in reverse order; for reset
       and quick runs
   * - ``nodecision``
     - 1
     - one partition with no valid candidate in each lane, so one shape
       returns J = 0xFFFFFFFF and the lane still commits
   * - ``rare``
     - 20
     - the same four pictures in every lane: two B pictures in which the MB
       above-right is the only neighbour of a skip or direct MB that uses a
       list (list 1, then list 0), a P picture whose mvds are all 0 or 4 so
       that contexts 46 and 53 reach MPS 0, and a P picture with four
       references whose 16x16 J lies below every 8x8 alternative
   * - ``direct_line``
     - 5
     - one B picture 2 MBs wide, SliceQP 24 with λ 3481, 2 + 3 references.
       MB (1, 1) is a skip or direct MB in the last column whose list 1
       reference 1 comes from B, while D uses reference 2 and block (3, 3)
       of the MB above uses reference 0. MB (0, 2) has its cheapest
       candidates on list 1 reference 1 at the predictor taken from it
   * - ``direct_edge``
     - 36
     - B pictures 2 to 4 MBs wide and 3 high, some with a second slice, in
       which every MB of the last column below the first row is a skip or
       direct MB. In each picture the last MB of the first row codes 8x16
       with a lower reference of one list on the right than on the left

Across ``pslice`` and ``bslice`` every intra mb_type from 0 to 25 is sent.
In those cases about two in five final decisions carry non-zero values in
fields that their outcome does not read (intra mb_type, colZero), which the
lane must ignore. Candidate slots beyond the active references hold random
values, valid bits included.

The generator measures what its cases cover and writes nothing if a case
misses an outcome, an intra mb_type, a block whose 4x4 sub-partitions choose
different references, a B shape with list 1 before list 0, or a right-edge
MB whose result changes when the D block is taken from the MB to the left
instead of the MB above-left. In case ``rare`` it also needs a skip or
direct MB whose references change without block C, an MB that leaves
context 46 or 53 at MPS 0, and an MB whose 16x16 J is below every SAD of its
first 8x8 block. Cases ``direct_line`` and ``direct_edge`` each need an MB
whose result changes when a skip or direct MB above it or above-right of it
in the last column stores the references formed from the registers as the
commit leaves them, with its own block (3, 0) as A and block (3, 3) of the
MB above as D.

Running
-------

The tables, the checks and the cases are rebuilt with::

   python3 model/gen_tables.py
   python3 model/test_model.py
   python3 model/gen_vectors.py
   python3 model/check_cases.py

``python3 -m pytest model`` runs the same checks where pytest is installed.
The generator takes about ten seconds. The staging words of one lane are
written with ``python3 model/lane_words.py tests/cases/pslice 0
build/<folder>/lane0_words.hex``.

Mutant results
--------------

The sign-off mutant check draws 30 mutants over the whole design and 20
more in control logic, and the testbench must catch 26 and 14 of them. In
the CI run of commit 35c7f1a it caught the following.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Needed
   * - all
     - 26 of 30
     - 26
   * - control
     - 18 of 20
     - 14

Run ``rare`` catches three mutants that no other run sees: block C's list 1
reference ignored in the spatial direct prediction of lane 0, bit 3 of the
rate of an MPS 0 bin stuck at 0 on the context of mvd prefix bins 4 to 8 in
lane 1, and ``group_end`` taken as true for every 8x8 beat in the
accumulator of lane 1. The last one lets a stray compare price the 16x16 J
as reference 2 of the 8x8 sub-type, which wins only when that J is below
every 8x8 alternative.

By a reading of the RTL, every remaining survivor changes no output under
any input sequence, so no test can catch it. None of this is proved: the
tool's proof mostly gives up on a design of this size (it settled one lane
mutant in one run and not in the next), so the reasons below are
arguments, not proofs. The margin on the main draw is zero, and an RTL edit
that moves the draw onto another such mutant fails the check.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it changes no output
   * - absMvdComp saturated at 41 instead of 33 in the predictor (lane 0)
     - The stored value is read in two places. The first-bin increment
       compares the sum of two values against 3 and 32, and the state
       updater saturates it at 9. Any value above 32 gives the same result
       in both, whether it is 33 or 41.
   * - ``apply_index`` of the sequencer without reset (lane 1)
     - ``apply_valid`` is reset, so the first clock after reset clears
       ``apply_index``, and nothing reads it before an apply job starts.
   * - ``shape_ready[0]`` held at 1 in the OR that sets it (lane 3)
     - The bit then rises with the first shape J of the MB instead of the
       16x16 J. The 16x16 J is always the first: its beats lead the walk and
       its mb_type rate is known a few cycles after its last compare, while
       the 16x8 walk can finish only after its first step has been applied
       and its second step priced.
   * - reset value of ``next_shape`` in the output stage 6 instead of 4
       (lane 2)
     - Bit 2 is set in both values, so no beat is sent before the first MB
       start loads 0.
   * - control: bit 1 of ``drain_index`` cleared while a drain waits for an
       apply job (lane 0)
     - The index passes 1 only in the list 1 drains of an 8x8 shape with
       4x4 sub-partitions. Those start after the last apply job of the MB,
       so no apply job ever interrupts them.
   * - control: ``apply_pend_step`` not written when a step result meets a
       busy apply slot (lane 3)
     - An apply job lasts more than one cycle only in the 8x8 shape. By then
       the other shapes have finished, and the next 8x8 step waits until
       this one is applied, so a step result never meets a busy slot and
       the pending path is never used.

Note that the main draw passes with no margin. All four of its survivors
are equivalent, so an RTL change that moves the draw onto one more
equivalent mutant fails the check, and a test cannot answer it.

The lane's own draw (its whole sign-off run, runs/signoff_re_lane_fourth_pass.txt)
left five survivors. Two had no test and now have one. Line SRAM 3 with
address bit 6 stuck at 1 went unseen because every picture was at most 8
MBs wide, so every column aliased the same way; the 65-MB row of case
pslice now fails it (a decision mismatch on MB (0, 1) of lane 0). The lane
dropping no final decision went unseen because the lane's runs sent none
that must be dropped; runs pslice, bslice and rare now mix wrong tags,
unfit outcomes and a repeated decision into the stream and check
FIN_DROPS (13 expected in pslice, the mutant counts 9). Both tests were
seen to fail with the mutant planted in the RTL (tests/cases/mutants) and to
pass without it (runs/mutant_tests_fourth_pass.txt).

The lane's whole run with the new bench (commit 6b86c3d plus the fifth
pass's flow changes, runs/signoff_re_lane_fifth_pass.txt) caught 27 of 30
and 19 of 20, and lists one survivor that the earlier runs did not: case
item ``6'd2`` of ``walk_next`` never matching in the sequencer's walk
position. The tool names it after ``u_nbr.lst`` because the neighbour store
reads that register as ``s0_walk``. It is not a lost test. The partial run
with the bench of commit ed1e6db drew the same mutant, number 15, and its
model checker proved it equivalent. In the whole run, and again in a run of
the mutant check alone, the model checker ended without a verdict, so the
mutant was counted as a survivor. Planted in the RTL
(tests/cases/mutants/walk_part2_match_stuck0.diff), it passes all four lane
runs with the bench of this commit and with the bench before ed1e6db
(runs/mutant_tests_fifth_pass.txt).

The other four change no output, by the same kind of argument as above.

The lane's whole run of the seventh pass (the clean-clone build,
runs/signoff_re_lane_seventh_pass.txt) caught 28 of 30 and 19 of 20,
beside 2 and 1 mutants proved equivalent, which do not count; the
survivors are numbers 29 and 30 of the full draw and 105 of the control
draw. They are the first three rows of the table below, and each was
planted in the RTL beside its unmutated value (tests/cases/mutants,
runs/mutant_tests_ninth_pass.txt) and run through the lane's four runs,
which all pass:

- 29: the slot value at a load is 0 to 8 in every run, so the enable of
  slot gate 2 never differs.
- 105: ``avail_b`` differs in 9, 31, 21 and 0 cycles, all while the
  sequencer is in its line state; none in the bank, run, wait or commit
  states, where it is read.
- 30: ``intra_chroma_q`` differs in 715 and 592 cycles (pslice, bslice),
  but only the second cycle of an intra 16x16 commit reads it, and in
  lane 0 the runs make four such commits, with chroma prediction 0 and 2,
  where bit 0 is 0 anyway. The row's argument therefore rests on reading
  the RTL, not on a run: the register sets only committed slot 5 (P) or
  17 (B), and no bank load (``slot_of_entry``), mb_type price
  (``committed_mt``, slots 0 to 3 in P and 10 to 15 in B) or other price
  reads either slot; only the next such commit does. The runs never commit
  an intra 16x16 decision with chroma prediction 1 or 3 in lane 0, which
  is a gap in the bench's stimulus, listed here; a test that did would
  still not see this mutant at an output.

The top's whole run of the seventh pass caught 26 of 30 and 18 of 20
(runs/signoff_re_top_seventh_pass.txt), and so did its whole run of the
eighth pass, on the top after the ECO stage run again
(runs/signoff_re_top_eighth_pass.txt).

The lane's whole run of the ninth pass (``make signoff`` as one command on
a clean clone, byte-identical layout, runs/signoff_re_lane_ninth_pass.txt)
caught 29 of 30 and 19 of 20: the tool set mutant 29 aside by its own rule
(a change to a RAM's idle pins, unused reads, word order or scan mode),
drew another in its place, and the bench caught that one; 30 and 105
survived as before. The top's whole run of the ninth pass caught 26 of 30
and 18 of 20 (runs/signoff_re_top_ninth_pass.txt).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it changes no output
   * - bit 3 of ``slot_of(p_walk)`` stuck at 0 in the enable of slot gate
       2 (predictor)
     - ``slot_of`` returns 0 to 8 only, and clearing bit 3 changes the
       compare with 2 only for the value 10.
   * - ``intra_chroma_q[0]`` stuck at 0 (context store)
     - The register chooses whether the second chroma bin updates context
       19 (P) or 34 (B). No price reads either context, neither is written
       back to a bank entry that a price reads, and a slice start rewrites
       both without reading them.
   * - control: the enable of ``avail_b`` inverted (neighbour store)
     - The value is then right one cycle late, in the first cycle after
       the line read, while the lane still waits for that read. Nothing
       reads ``avail_b`` until the walk starts two cycles later, and the
       header and line outputs do not change during the walk and commit.
   * - case item ``6'd2`` of ``walk_next`` never matching, in the
       sequencer's walk position (``front_next``)
     - Each field of the next position gets its own case select, and the
       mutant reaches only the select of ``k``. When the walk leaves the
       second 16x8 partition, the mutant loads 0 into ``k`` where the
       position would keep its ``k``. Outside the 8x8 shape that ``k`` is
       always 0. ``front_next`` is cleared at reset and at every MB start,
       and only ``walk_next`` changes it. Before the 8x8 shape
       ``walk_next`` keeps ``k`` or clears it, and once the walk enters the
       8x8 shape it stays there until the next MB start. The mutant
       therefore writes 0 over 0.

A lost reset shows only where the flop holds a value other than its reset
value when the reset acts. Verilator starts the bench's RTL from zeros, so
at power-up a flop whose reset value is 0 shows nothing there. Two tests
cover the lane's ``lfin_drop`` without its reset
(tests/cases/mutants/lfin_drop_no_reset.diff):

- Run ``rst_main`` sends one final decision to an idle lane at each edge
  from -6 to 3 of an ``rst_n`` pulse, for each lane. A decision sampled at
  edge 1 is dropped at the lane's last edge before its reset, so the flop
  holds 1 through the reset. FIN_DROPS then steps by 3 where it must step by
  none, in every lane.
- ``make reset-x`` reads the registers with a reset value after the
  power-up reset, in four-state simulation. FIN_DROPS reads unknown.

Both fail with the diff applied and pass without it
(runs/mutant_lfin_drop_reset.txt).

Checks on the netlists and layouts
----------------------------------

The bench run ``commit`` measures, for every lane, the cycles from the pin
edge at which a final decision is sampled to the lane's commit, through the
MB_COUNT register (a 9-cycle count path on top of the commit). It reads 6 at
every lane, u_lane3 on the short arm included, and fails on any other value.

``scripts/scan_shift.py`` traces every scan chain of the final netlists and
shifts a pattern through it in Icarus with scan_en at 1. It fails on a fork,
a break, a second driver, a chain on the wrong clock, a scan flop on no
chain, or an output that does not follow the pattern. Its self-test cuts one
chain and holds SE low on another and requires exactly those two to fail.

In the top's gate-level runs the lanes are simulated as their RTL from a
random power-up state, and the lane's reset arrives some cycles after time
zero, through the top's synchronous reset flops. The lane's commit assertions
read history flops that hold random values until then, and they fired in the
first pass's runs (re_lane.sv line 473). They are now armed only once the
lane has been seen in reset (checks_armed, zero by its declaration), and the
top's gate-level runs pass 24 of 24, the commit run among them, at 6 cycles
for every lane. The lane's gate-level runs pass 8 of 8.
