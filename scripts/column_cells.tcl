# Cells in the top's sensor column and in the rows under the notch, and where named instances stand.
# A diagnostic, not a check: openroad -exit scripts/column_cells.tcl with COLUMN_ODB (a top's
# database) and, optionally, COLUMN_INSTS (instance names). It writes nothing and judges nothing.
read_db $::env(COLUMN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_lane1 u_lane2 u_tsens} {
  set box($name) [[$block findInst $name] getBBox]
}
set column_x0 [$box(u_lane1) xMax]
set column_x1 [$box(u_lane2) xMin]
set row_y0 [$box(u_lane1) yMin]
set row_y1 [$box(u_lane1) yMax]
set halo_top [expr {[$box(u_tsens) yMax] + round($::env(TOP_SENSOR_HALO) * $dbu)}]
# The notch's west edge: the east end of the rows well above the lane row (the hub's rows)
set notch_x 0
foreach row [$block getRows] {
  set b [$row getBBox]
  if {[$b yMin] > $row_y1 + 5 * $dbu && [$b xMax] > $notch_x} {
    set notch_x [$b xMax]
  }
}
set counts [dict create "column above the halo" 0 "column beside and below the halo" 0 "rows under the notch" 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set b [$inst getBBox]
  set x [expr {([$b xMin] + [$b xMax]) / 2}]
  set y [expr {([$b yMin] + [$b yMax]) / 2}]
  if {$x > $column_x0 && $x < $column_x1 && $y > $row_y0 && $y < $row_y1} {
    dict incr counts [expr {$y > $halo_top ? "column above the halo" : "column beside and below the halo"}]
  } elseif {$x > $notch_x && $y > $row_y1} {
    dict incr counts "rows under the notch"
  }
}
puts [format "column x %.3f to %.3f um, lane row y %.3f to %.3f um, halo top %.3f um, notch x %.3f um" \
  [expr {$column_x0 / double($dbu)}] [expr {$column_x1 / double($dbu)}] [expr {$row_y0 / double($dbu)}] \
  [expr {$row_y1 / double($dbu)}] [expr {$halo_top / double($dbu)}] [expr {$notch_x / double($dbu)}]]
dict for {region count} $counts {
  puts "standard cells in the $region: $count"
}
if {[info exists ::env(COLUMN_INSTS)]} {
  foreach name $::env(COLUMN_INSTS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "$name: not in the database"
      continue
    }
    set b [$inst getBBox]
    puts [format "%s (%s) at %.3f %.3f um" $name [[$inst getMaster] getName] \
      [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}]]
  }
}
