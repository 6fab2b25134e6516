Aktobe-RE verification
======================

Every result of a lane is checked against a reference model that implements
doc/function.rst bit for bit. The model prices the same candidates as the RTL,
produces the four decision beats of each MB and commits the final decision
that the testbench sends back, so the beats of later MBs also check the
committed context states and neighbour data. The vectors that the testbench
and the lane harness read are written by the model, never by hand.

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
     - 36 to 54
     - P slices with 1 to 4 references by lane, pictures 4 to 6 MBs wide
       and 3 high, slices starting in mid-row and at the right edge, QP 0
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

Across ``pslice`` and ``bslice`` every intra mb_type from 0 to 25 is sent.
In those cases about two in five final decisions carry non-zero values in
fields that their outcome does not read (intra mb_type, colZero), which the
lane must ignore. Candidate slots beyond the active references hold random
values, valid bits included.

The generator measures what its cases cover and writes nothing if a case
misses an outcome, an intra mb_type, a block whose 4x4 sub-partitions choose
different references, a B shape with list 1 before list 0, or a right-edge
MB whose result changes when the D block is taken from the MB to the left
instead of the MB above-left.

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
