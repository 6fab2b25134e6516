Floorplan
=========

The subsystem is an L: a 2:1 box whose north-east corner (40% of the width,
45% of the height) belongs to the motion search's window memories. The long
arm along the south holds three lanes, the sensor column and the south strip;
the short arm above it holds the fourth lane and the hub. Every size below
follows from the lane, and the lane follows from its placed cell area.

.. list-table:: Regions of re_top, west to east
   :header-rows: 1

   * - Region
     - Content
   * - long arm
     - u_lane0, a 12 um channel, u_lane1, the sensor column, u_lane2 under
       the notch
   * - sensor column
     - u_tsens and its 4 um halo; no other cell (see below)
   * - short arm
     - u_lane3 above u_lane0 with an 11 um channel under it, then the hub
       against the notch's west edge
   * - hub
     - candidate pins, intake, the eight staging SRAMs in two rows, the λ
       table, the read buses to the lanes
   * - south strip
     - decision and final-decision pins, merge, final-decision path, clock
       entry, AHB block and sensor interface at the west end

Lane
----

The lane is sized so that its placed cells fill 54% of its rows. Placed
cells are the synthesised cells plus what the flow adds: scan flops are
0.073 um2 larger than the flops they replace, and port buffers, repair
buffers and taps come on top. On the lane this growth was 8 to 12% from the
synthesis netlist to detailed placement, so the size is taken from a
placement, not from synthesis. The lane was sized for 7,644 um2 of placed
cells, so its rows must cover 7,644 / 0.54 = 14,156 um2.

The six line SRAMs (16.72 x 21.6 um) stand in two columns of three against
the west and east edges, 2.16 um apart and centred on the core. The west
column is mirrored (MY) and the east column is not (R0), so that the pins,
which sit on the master's west edge, face the logic. With the 2 um row halo
the columns take 2,752 um2 of the core, which therefore covers 16,908 um2.
The core sits 1.08 um inside the die.

The lane's shape comes from the top. Three lanes, a 12 um channel and a
sensor column of about 42 um make the long arm's width W. Two lanes, an
11 um channel and a south strip of about 34 um make the height H, and W must
be 2H:

   3w + 12 + 42 = 2 (2h + 11 + 34), so 3w = 4h + 35

With (w - 2.16)(h - 2.16) = 16,908 um2 this gives h = 110.16 um (408 rows)
and w = 158.76 um. Two grid rules fix the last digits. The width is a whole
number of sites and 0.024 um more than a multiple of the M5 pitch (0.048 um),
so that the M5 pins stay on the top's tracks whether the lane stands N or
FN. The height is a whole number of rows.

.. list-table:: Lane
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 158.76 x 110.16 um
   * - core
     - 1.08 um inside the die, 16,913 um2
   * - rows
     - 14,161 um2
   * - SRAM columns
     - x = 1.08 um (MY) and x = 140.96 um (R0), y = 20.544, 44.304 and
       68.064 um
   * - signal pins
     - 221 on the south edge, M5, 0.48 um pitch between the SRAM columns
   * - routing
     - M2 to M6

The pins run west to east in interface groups with 2 um between groups: scan,
decisions (ldec_*), clk and rst_n, final decision and status (lfin_*,
lfin_drop, lmb_done, lbusy), staging read (stg_*). u_lane2 stands FN, so its
staging pins face the hub too.

Top
---

With the lane of 158.76 x 110.16 um, the outline is

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Value
   * - H
     - 33.75 (south strip with the core margin) + 2 x 110.16 + 11.07
     - 265.14 um (982 rows)
   * - W
     - 2H
     - 530.28 um
   * - notch
     - 0.4W by 0.45H, the height rounded to a row
     - 212.11 x 119.34 um, from (318.168, 145.8)
   * - long arm
     - lanes from y = 33.75 to 143.91 um, under the notch at 145.8 um
     -
   * - sensor column
     - W - 3 x 158.76 - 11.976
     - 42.02 um
   * - channels
     - u_lane0 to u_lane1 11.976 um, u_lane0 to u_lane3 11.07 um
     - at most 12 um

The channel heights are whole rows (11.07 um) and the channel widths keep the
lanes' pins on the M5 tracks (11.976 um). H is a number of rows that leaves
u_lane2, flush with the east edge, on the tracks as well (rows = 2 mod 4).

The die is the L itself: ORFS takes a rectilinear DIE_AREA and CORE_AREA, and
OpenROAD turns the notch into a placement blockage and an obstruction on every
layer. The pin placer snaps only to the die's bounding box, so the candidate
pins are drawn against the notch's west edge by place_pin at their exact
place. The core sits 1.08 um inside the die so that no rail lies on the die
edge, and the lanes stand flush with the die's west, east and north edges.

.. list-table:: Top pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - cand_valid, cand_ready, cand_data (258)
     - notch west edge, from its south end
     - M4
   * - fin_valid, fin_data (49)
     - south, west of the middle
     - M5
   * - clk, rst_n
     - south, middle
     - M5
   * - dec_valid, dec_ready, dec_data (130)
     - south, east of the middle
     - M5
   * - hclk, ahb_* (88), sens_clk, sens_rst_n, temp_alarm, scan_en,
       scan_in, scan_out (41)
     - west, within the south strip
     - M4

The hub holds the staging SRAMs (16.72 x 42 um) as four facing pairs, each a
mirrored and a plain SRAM with a 14 um channel between their pins. The pairs of
stages 0 and 3 stand at the west end of the hub, next to u_lane3, those of
stages 1 and 2 at the east end, next to the notch; one row of pairs sits just
above u_lane1 and the other against the north edge.

The sensor stands in the middle of its column. Its halo is a 4 um ring in
which the rows are cut, a placement blockage and routing obstructions on M1
to M4 over the macro and the ring, so that no cell stands in it and no signal
crosses it below M5. The sensor's pins are on M5.

The rest of the column has no rows and a hard placement blockage, and so do
the rows between the lane row's top edge and the core's edge under the notch.
The column meets the hub only through the gap of under 2 um between
u_lane1's top edge and the notch, so a repeater in it reaches the hub only by
a long detour: after the first pass's placement 57 cells stood in the
column above the sensor's halo and 9 in the rows under the notch
(runs/grt_lane_probe.txt), with input slews up to 2.58 ns in the routed
layout, and with only the column above the halo blocked the
next worst nets ran round u_lane1 to buffers in the rows under the notch and
beside the sensor (runs/second_pass.rst). The sensor's own nets are short.
The hub's nets to the south strip get their repeaters in the channel between
u_lane0 and u_lane1 or in the strip, and cross u_lane1 on M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
   * - re_lane
     - M1 and M2 rails; M5 straps 0.12 um wide and M6 straps 0.288 um wide,
       each 5.4 um apart; block pins on M6; the SRAMs' M4 pins under the M5
       straps
   * - re_top
     - M1, M2, M5 and M6 as in the lane between the macros; M7 straps
       0.544 um wide every 10.8 um; M8 and M9 straps 2 um wide every
       10.8 um (the widest pdngen allows, at half the first pass's pitch,
       since 1.6 um every 21.6 um left 2.87% of drop at u_lane2 once the lanes
       counted with their own power); the lanes' M6 pins under the M7
       straps; the staging SRAMs' M4 pins under the M5 straps
   * - u_tsens
     - straps of its own on M7 (0.544 um every 4.8 um) over its M6 pins, tied
       to the M8 and M9 straps over the sensor column; the halo keeps the
       top's M5 and M6 straps away

The vias between M6 and M7 and between M8 and M9 are placed with cut pitches
of 0.078 and 0.114 um, because pdngen's default arrays break the kit's cut
spacing there.

Scan
----

Every flop becomes its scan twin after the floorplan, with SE on scan_en, and
the chains are stitched by location after global placement. Each chain holds
one clock's flops: a clock's flops are shared among its chains in strips from
west to east, and each chain runs out along one half of its strip and back
along the other, so that it starts and ends at the scan pins. No chain ends on
a synchroniser's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Level
   * - 4k to 4k+3
     - clk
     - u_lane k, through the top's scan ports
   * - 16, 17
     - clk
     - re_top
   * - 18
     - hclk
     - re_top
   * - 19
     - sens_clk
     - re_top

scripts/check_floorplan.tcl holds a placed level to this page: utilisation,
pin sides, macro orientation, the sensor's keep-out, channels, chains and
routing layers.
