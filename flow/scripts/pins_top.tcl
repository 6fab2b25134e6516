# Top pins (doc/floorplan.rst): candidates on the notch's west edge, decisions, final decisions,
# clk and rst_n on the south edge, AHB-Lite, the sensor ports and scan on the west edge at the
# south strip.
proc top_bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pins of one group at a fixed pitch along one edge, starting at start (um along the edge).
# side: south (M5), west (M4) or notch (M4, the notch's west edge, facing east into the notch).
proc top_place_group {names side start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set position $start
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 960 "Top port $name does not exist."
    }
    set on_track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $side {
      south {
        place_pin -pin_name $name -layer M5 -location [list $on_track 0] -pin_size {0.024 0.192} -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer M4 -location [list 0 $on_track] -pin_size {0.192 0.024} -force_to_die_boundary
      }
      notch {
        # ioPlacer snaps only to the die's bounding box, so the pin is drawn against the notch.
        set x [expr {$::top_notch_x - 0.096}]
        place_pin -pin_name $name -layer M4 -location [list $x $on_track] -pin_size {0.192 0.024}
      }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set ::top_notch_x 0
set notch_y 0
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set x [expr {[[$points get $i] getX] / double($dbu)}]
  set y [expr {[[$points get $i] getY] / double($dbu)}]
  if {$x > 0 && $y > 0 && $x < $die_w && $y < $die_h} {
    set ::top_notch_x $x
    set notch_y $y
  }
}

# Candidates: the whole notch west edge, cand_valid and cand_ready at its south end
set candidates [concat cand_valid cand_ready [top_bus cand_data 256]]
set span [expr {$die_h - $notch_y - 4.0}]
set pitch [expr {floor($span / [llength $candidates] / 0.048) * 0.048}]
top_place_group $candidates notch [expr {$notch_y + 2.0}] $pitch

# South edge: final decisions, clk and rst_n in the middle, decisions
set pitch 0.384
set finals [concat fin_valid [top_bus fin_data 48]]
set decisions [concat dec_valid dec_ready [top_bus dec_data 128]]
set middle [expr {$die_w / 2}]
top_place_group {clk rst_n} south [expr {$middle - 0.5}] 1.0
top_place_group $finals south [expr {$middle - 4.0 - [llength $finals] * $pitch}] $pitch
top_place_group $decisions south [expr {$middle + 4.0}] $pitch

# West edge, within the south strip: AHB-Lite, then the sensor ports, then scan
set ahb [concat hclk ahb_hresetn ahb_hsel [top_bus ahb_haddr 12] [top_bus ahb_htrans 2] ahb_hwrite \
  [top_bus ahb_hsize 3] [top_bus ahb_hwdata 32] ahb_hready ahb_hreadyout ahb_hresp [top_bus ahb_hrdata 32]]
set sensor {sens_clk sens_rst_n temp_alarm}
set scan [concat scan_en [top_bus scan_in 20] [top_bus scan_out 20]]
# The strip is what the lanes leave below them (macro_place_top.tcl).
set lane_h [expr {[[[ord::get_db] findMaster re_lane] getHeight] / double($dbu)}]
set strip [expr {$die_h - 2 * $lane_h - round($::env(TOP_LANE_CHANNEL_Y) / 0.27) * 0.27 - 2.0}]
set count [expr {[llength $ahb] + [llength $sensor] + [llength $scan]}]
set pitch [expr {floor(($strip - 2.0) / ($count + 4) / 0.048) * 0.048}]
set next [top_place_group $ahb west 1.0 $pitch]
set next [top_place_group $sensor west [expr {$next + $pitch}] $pitch]
top_place_group $scan west [expr {$next + $pitch}] $pitch

# Every signal port must have a place in the plan.
set planned [concat $candidates $finals $decisions {clk rst_n} $ahb $sensor $scan]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned} {
    utl::error FLW 961 "Top port [$bterm getName] has no place in the pin plan."
  }
}
