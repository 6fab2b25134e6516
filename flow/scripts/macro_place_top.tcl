# Top macros: four lanes, the thermal sensor and the eight staging SRAMs (doc/floorplan.rst)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc top_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc top_insts_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set core [$block getCoreArea]
set core_lly [top_um [$core yMin]]
set core_ury [top_um [$core yMax]]

# The notch is the die's missing north-east corner.
set notch_x 0
set notch_y 0
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set x [top_um [[$points get $i] getX]]
  set y [top_um [[$points get $i] getY]]
  if {$x > 0 && $y > 0 && $x < [top_um [[$block getDieArea] xMax]] && $y < [top_um [[$block getDieArea] yMax]]} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x == 0} {
  utl::error FLW 950 "The die has no notch."
}

# Lanes
set lane [$db findMaster re_lane]
set lane_w [top_um [$lane getWidth]]
set lane_h [top_um [$lane getHeight]]
set lanes [top_insts_of $block re_lane]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  utl::error FLW 951 "Expected lanes u_lane0 to u_lane3, found $lanes."
}
set channel_x $::env(TOP_LANE_CHANNEL_X)
set channel_y [expr {round($::env(TOP_LANE_CHANNEL_Y) / 0.27) * 0.27}]

# Short arm: u_lane3 against the north edge with the channel under it. Long arm: u_lane0, the
# channel, u_lane1, the sensor column and u_lane2 mirrored under the notch. The south strip takes
# what is left below. The lanes stand flush with the die's edges: a lane's own margin is free of
# rows already, and a sliver of core beside it would leave the grid a channel it cannot feed.
set die_urx [top_um [[$block getDieArea] xMax]]
set die_ury [top_um [[$block getDieArea] yMax]]
set lane3_y [expr {$die_ury - $lane_h}]
set lane0_y [expr {$lane3_y - $channel_y - $lane_h}]
set lane1_x [expr {$lane_w + $channel_x}]
set lane2_x [expr {$die_urx - $lane_w}]
if {$lane0_y + $lane_h > $notch_y + 0.001} {
  utl::error FLW 952 "u_lane2 reaches [format %.2f [expr {$lane0_y + $lane_h}]] um, above the notch at $notch_y um."
}
# place_macro keeps to the core, so the lanes are placed directly. Each x keeps the lanes' M5 pins
# on the top's M5 tracks (doc/floorplan.rst).
proc top_place_lane {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
set lane1_x [expr {floor($lane1_x / 0.048 + 1e-6) * 0.048}]
top_place_lane u_lane0 0 $lane0_y R0
top_place_lane u_lane1 $lane1_x $lane0_y R0
top_place_lane u_lane2 $lane2_x $lane0_y MY
top_place_lane u_lane3 0 $lane3_y R0
utl::info FLW 953 "South strip [format %.2f [expr {$lane0_y - $core_lly}]] um, sensor column [format %.2f [expr {$lane2_x - $lane1_x - $lane_w}]] um."

# Thermal sensor in the middle of its column, with its halo kept free of cells and of signal
# wires below M5
set sensor [lindex [top_insts_of $block thermal_sensor] 0]
set sensor_master [$db findMaster thermal_sensor]
set sensor_w [top_um [$sensor_master getWidth]]
set sensor_h [top_um [$sensor_master getHeight]]
set column_x [expr {$lane1_x + $lane_w}]
set sensor_x [expr {round(($column_x + ($lane2_x - $column_x - $sensor_w) / 2) / 0.054) * 0.054}]
set sensor_y [expr {round(($lane0_y + ($lane_h - $sensor_h) / 2) / 0.27) * 0.27}]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0

# The keep-out follows the macro where place_macro put it on the tracks.
set halo [expr {round($::env(TOP_SENSOR_HALO) * $dbu)}]
set placed [[$block findInst $sensor] getBBox]
set box [list [expr {[$placed xMin] - $halo}] [expr {[$placed yMin] - $halo}] \
  [expr {[$placed xMax] + $halo}] [expr {[$placed yMax] + $halo}]]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$box
}

# The sensor column meets the hub only through the gap of under 2 um between u_lane1's top edge and
# the notch, so a repeater placed there reaches the hub by a long detour (first pass: 57 cells
# above the sensor's halo and 9 under the notch, input slews up to 2.58 ns; with those rows blocked, the
# next worst net ran from the hub round u_lane1 to a buffer beside the sensor). No cell goes into
# the column: the sensor's own nets are short, and the repeaters of the hub's nets to the south
# strip stand in the channel between u_lane0 and u_lane1 or in the strip, their wires crossing
# u_lane1 on M7. The same holds for the rows between the lane row's top edge and the core's edge
# under the notch.
odb::dbBlockage_create $block [expr {round($column_x * $dbu)}] [expr {round($lane0_y * $dbu)}] \
  [expr {round($lane2_x * $dbu)}] [expr {round(($lane0_y + $lane_h) * $dbu)}]
odb::dbBlockage_create $block [expr {round($notch_x * $dbu)}] [expr {round(($lane0_y + $lane_h) * $dbu)}] \
  [$core xMax] [expr {round($notch_y * $dbu)}]

# Staging SRAMs: two rows of two facing pairs in the hub, between u_lane3 and the notch. The
# pins are on the master's west edge, so the west SRAM of a pair is mirrored and both face the
# pair's channel. Pairs go by stage: 0 and 3 to the west next to u_lane3, 1 and 2 to the east.
set sram [$db findMaster fakeram_256x64]
set sram_w [top_um [$sram getWidth]]
set sram_h [top_um [$sram getHeight]]
set srams [top_insts_of $block fakeram_256x64]
if {[llength $srams] != 8} {
  utl::error FLW 954 "The top holds [llength $srams] staging SRAMs, the floorplan eight."
}
set pair_channel $::env(TOP_SRAM_CHANNEL)
set pair_w [expr {2 * $sram_w + $pair_channel}]
set hub_x0 [expr {$lane_w + $::env(TOP_SENSOR_HALO)}]
set hub_x1 [expr {$notch_x - $::env(TOP_SENSOR_HALO)}]
set hub_gap [expr {($hub_x1 - $hub_x0 - 2 * $pair_w) / 3}]
set row_y [list [expr {$lane0_y + $lane_h + 2.16}] [expr {$core_ury - $sram_h}]]
set slots [dict create \
  0 [list [expr {$hub_x0 + $hub_gap}] [lindex $row_y 1]] \
  3 [list [expr {$hub_x0 + $hub_gap}] [lindex $row_y 0]] \
  1 [list [expr {$hub_x1 - $hub_gap - $pair_w}] [lindex $row_y 0]] \
  2 [list [expr {$hub_x1 - $hub_gap - $pair_w}] [lindex $row_y 1]]]
foreach stage {0 1 2 3} {
  set pair [lsearch -all -inline $srams "u_stage$stage*"]
  if {[llength $pair] != 2} {
    utl::error FLW 955 "Stage $stage holds [llength $pair] SRAMs."
  }
  lassign [dict get $slots $stage] x y
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [lindex $pair 0] -location [list $x $y] -orientation MY
  place_macro -macro_name [lindex $pair 1] -location [list [expr {$x + $sram_w + $pair_channel}] $y] -orientation R0
}
