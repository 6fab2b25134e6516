Runs
====

Every run that decided something has a record beside this table. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates; before the clock tree it
is with ideal clocks and placement parasitics. Hold is not repaired before
the clock tree, overflow and DRC need routing, so those columns are empty
until then.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane, ABC speed script, LVT and RVT
     - re_lane
     - detailed placement
     - -271
     - -114,241
     -
     -
     -
     -
     - first_placement.rst
   * - lane, ABC area script, SLVT open
     - re_lane
     - detailed placement
     - -78
     - -13,153
     -
     -
     -
     -
     - first_placement.rst
   * - lane, retimed RTL (commit c74629b), flow of commit 5a58451
     - re_lane
     - detailed placement
     - +104 (worst slack)
     - 0
     -
     -
     -
     - 9,774 in a 158.76 x 110.16 die
     - first_placement.rst
   * - top with placed-lane views, flow of commit 5a58451
     - re_top
     - detailed placement
     - +106 (worst slack)
     - 0
     -
     -
     -
     - 80,345 in a 530.28 x 265.14 L
     - first_placement.rst
   * - lane clock tree and repair, commit 35c7f1a
     - re_lane
     - clock tree
     - -179
     - -17,351
     - 8,962 hold buffers inserted
     -
     -
     - 10,234
     - lane_cts_trial.rst
   * - lane, first full pass (flow of commit 0767985 and later)
     - re_lane
     - global route
     - -0.6
     - -0.6
     - 0 endpoints (3,532 + 389 hold buffers)
     - 0
     -
     - 10,624
     - first_full_pass.rst
   * - top, first full pass, lane views from the lane's clock tree
     - re_top
     - clock tree
     - -166 (flow report)
     - -7,023
     - 6,380 hold buffers
     -
     -
     - 80,852
     - first_full_pass.rst
   * - top, first full pass
     - re_top
     - global route
     - -725
     - -11,502
     - 398 endpoints
     - 0
     -
     -
     - first_full_pass.rst
   * - top, first full pass, detailed route stopped after iteration 0
     - re_top
     - final report (extracted)
     - -634
     - -7,426
     - 225 endpoints
     - 0
     - 11,267 router violations
     - 81,504
     - first_full_pass.rst
   * - lane, first full pass, detailed route stopped after iteration 1
     - re_lane
     - final report (extracted)
     - +20 (worst slack)
     - 0
     - 0 endpoints
     - 0
     - 2,822 router violations
     - 10,624
     - first_full_pass.rst
   * - lane, second pass, detailed route to the router's end (flow of commit a91ea8a)
     - re_lane
     - final report (extracted); whole sign-off run PASS
     - +16.8 (worst slack)
     - 0
     - +0.8 (sign-off, FF)
     - 0
     - 0 router violations; deck clean
     - 8,407 (cells)
     - second_pass.rst, signoff_re_lane.txt
   * - top, first-pass layout, complete whole sign-off run
     - re_top
     - sign-off (extracted)
     - -634
     - -6,839 (40 endpoints)
     - -257 (FF)
     - 0
     - 6,730 router violations, 501 deck markers
     - 5,282 (cells)
     - second_pass.rst, signoff_re_top.txt
   * - top, second-pass flow: clock root per side, column above the sensor's halo blocked, M8/M9 2 um every 10.8 um (commit 2d38ef8)
     - re_top
     - global route
     - -581
     - -1,513
     -
     - 0
     -
     -
     - second_pass.rst
   * - top, as above, and the rows under the notch blocked
     - re_top
     - global route
     - -336
     - -3,443
     -
     - 0
     -
     -
     - second_pass.rst
   * - top, as above, and the whole sensor column blocked
     - re_top
     - global route
     - -320
     - -2,213
     -
     - 0
     -
     -
     - second_pass.rst

Layout pictures: re_lane_place.png and re_top_place.png (after detailed
placement, written by ``make pictures``), re_lane_final.png and
re_top_final.png (the final layouts, ``make pictures-final``).
re_top_place_second_pass.png is the top's placement with the flow of commit
c67a348 (the whole sensor column and the rows under the notch blocked),
written by flow/scripts/picture_dump.tcl and flow/scripts/picture.py from
that trial's 3_place.odb.
