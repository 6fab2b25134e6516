First clock tree of the lane
============================

The lane was taken from its detailed placement (commit 35c7f1a, the run in
first_placement.rst) through clock tree synthesis and the flow's repair,
with ``make lane-cts`` on four threads (820 s). The run was not taken further.

The hold repair found most of the lane's scan paths failing::

   [INFO RSZ-0046] Found 5155 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8962 hold buffers.

and setup, which had 104 ps to spare after placement, fell behind::

   cts final report_wns
   wns max -179.00
   cts final report_tns
   tns max -17351.41

Design area rose from 9,774 to 10,234 um2 (61% of the core with the SRAMs).
The worst setup path runs from the commit outcome register to the left
neighbour registers. The repair log names scan inputs (SI pins such as
``u_cost.r_sad[63]/SI``) as the hold endpoints.

Diagnosis: the flow leaves scan_en free so that the shift paths keep their
hold repair, and the chains are stitched by location, so most SI pins sit a
few microns from the previous flop's output. Against the tree's skew at the
fast corner each of those paths fails hold, and a buffer on each one, about
9,000 in all, crowds the placement and lengthens the functional paths.

Next: repair the functional paths first with scan_en held at 0, then
repair hold on the shift paths in a pass of their own with delay cells, and
check setup again after that pass. The figures of this run are not used elsewhere.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold buffers
     - Area (um2)
   * - detailed placement
     - +104 (worst slack)
     - 0
     - 0
     - 9,774
   * - clock tree and repair
     - -179
     - -17,351
     - 8,962
     - 10,234
