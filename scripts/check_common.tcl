# Helpers shared by the project's layout checks (check_floorplan, check_place, check_final,
# clock_report): a miss counter, pass and miss lines, unit conversion and box tests.
# The sourcing script sets ::dbu and ::block before it calls um or insts_of.
set misses 0

proc miss {text} {
  upvar #0 misses misses
  incr misses
  puts "MISS $text"
}

proc pass {text} {
  puts "ok   $text"
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc insts_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
