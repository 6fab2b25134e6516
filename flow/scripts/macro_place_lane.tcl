# Line SRAMs: two columns of three against the west and east edges, pins facing the logic.
# The SRAM pins sit on the master's west edge, so the west column is mirrored (MY).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 6} {
  utl::error FLW 910 "The lane holds [llength $srams] line SRAMs, the floorplan six."
}

set master [[ord::get_db] findMaster fakeram7_128x64]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Each column is centred on the core with 2.16 um between its SRAMs (eight rows).
set gap 2.16
set column_height [expr {3 * $height + 2 * $gap}]
set bottom [expr {$core_lly + round(($core_ury - $core_lly - $column_height) / 2 / 0.27) * 0.27}]
set west_x $core_llx
set east_x [expr {$core_urx - $width}]

foreach name $srams index {0 1 2 3 4 5} {
  set row [expr {$index % 3}]
  set y [expr {$bottom + $row * ($height + $gap)}]
  if {$index < 3} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}
