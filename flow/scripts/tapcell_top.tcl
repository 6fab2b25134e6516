# Rows give way to the sensor's halo before the taps go in, so that no cell, tap or end cap
# stands in it. Every other macro keeps the platform's row halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The detailed placer rounds the halo's blockage out to whole sites, so the rows stop two sites
# short of it.
# The same cut clears every hard placement blockage: the sensor column and the rows under the
# notch, which macro_place_top.tcl keeps free of cells (their rows would otherwise get taps and
# end caps).
set halo [expr {round($::env(TOP_SENSOR_HALO) * $dbu) + 108}]
set cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "thermal_sensor"} {
    continue
  }
  set box [$inst getBBox]
  lappend cuts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} {
    lappend cuts [list [expr {[$box xMin] - 108}] [$box yMin] [expr {[$box xMax] + 108}] [$box yMax]]
  }
}
foreach cut $cuts {
  lassign $cut x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {($x0 - [$row_box xMin]) / $site_w}]
    set right_start [expr {[$row_box xMin] + (($x1 - [$row_box xMin] + $site_w - 1) / $site_w) * $site_w}]
    set right_sites [expr {([$row_box xMax] - $right_start) / $site_w}]
    set row_x [$row_box xMin]
    set row_y [$row_box yMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_w
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_w
    }
  }
}

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl
