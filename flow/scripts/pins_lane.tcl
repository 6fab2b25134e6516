# Lane pins: every signal pin on the south edge, grouped by interface
proc lane_bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# West to east. In the top, u_lane2 stands mirrored (FN), so its staging pins face the hub as well.
set groups [list \
  [concat scan_en [lane_bus scan_in 4] [lane_bus scan_out 4]] \
  [concat ldec_credit ldec_valid [lane_bus ldec_data 113]] \
  {clk rst_n} \
  [concat lfin_valid [lane_bus lfin_data 16] lfin_drop lmb_done lbusy] \
  [concat stg_valid stg_release stg_rd_en [lane_bus stg_rd_addr 8] [lane_bus stg_rd_data 64]]]

# The pins fill the edge between the two SRAM columns and their halos.
set sram_width [expr {[[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu)}]
set span_start [expr {1.08 + $sram_width + 3.0}]
set span_end [expr {$die_width - 1.08 - $sram_width - 3.0}]
set group_gap 2.0
set count [llength [concat {*}$groups]]
set track 0.048
set pitch [expr {floor(($span_end - $span_start - $group_gap * ([llength $groups] - 1)) / $count / $track) * $track}]
if {$pitch < 4 * $track} {
  utl::error FLW 901 "Lane pins need a pitch of [format %.3f $pitch] um on the south edge."
}
utl::info FLW 902 "Placing $count lane pins at a pitch of [format %.3f $pitch] um."

set x $span_start
foreach group $groups {
  foreach name $group {
    if {[$block findBTerm $name] == "NULL"} {
      utl::error FLW 903 "Lane port $name does not exist."
    }
    set on_track [expr {0.012 + round(($x - 0.012) / $track) * $track}]
    place_pin -pin_name $name -layer M5 -location [list $on_track 0] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x - $pitch + $group_gap}]
}

# Every signal port must have a place in the plan.
set planned [concat {*}$groups]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned} {
    utl::error FLW 904 "Lane port [$bterm getName] has no place in the pin plan."
  }
}
