# Centre of a set of pins, and the split of a clock net in two (clock_trunk_top.tcl, eco.tcl)

proc clock_centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

# The point on the straight way from the input's driver to a part's centre, in steps of a
# twentieth, where the longer of the input wire and the way to the part's farthest load is shortest
proc clock_balanced_point {source_x source_y centre_x centre_y group} {
  set best {}
  for {set step 0} {$step <= 20} {incr step} {
    set x [expr {$source_x + ($centre_x - $source_x) * $step / 20.0}]
    set y [expr {$source_y + ($centre_y - $source_y) * $step / 20.0}]
    set reach [expr {abs($x - $source_x) + abs($y - $source_y)}]
    foreach iterm $group {
      lassign [$iterm getAvgXY] found load_x load_y
      set reach [expr {max($reach, abs($x - $load_x) + abs($y - $load_y))}]
    }
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $x $y]
    }
  }
  return [lrange $best 1 2]
}

# The loads are sorted along the net's longer side and the far part moves to a clone of the
# driver, named with the suffix. The cut falls at the median (cut median), or where the longer of
# the two parts is shortest along that side (cut span), so that a sink far from the others gets a
# driver of its own rather than the far end of a long wire. Each part's driver then stands at that
# part's centre (place centre), or on the way from the input's driver to that centre where the
# input wire and the farthest load are equally far (place balanced): a clone at the centre of a
# lone far sink took the whole wire at its input (100.4 ps at SS, runs/eighth_pass.rst).
proc clock_split_net {net loads suffix {cut median} {place centre}} {
  set block [ord::get_db_block]
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}}} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  if {$cut eq "span"} {
    set at [lmap iterm $sorted {lindex [$iterm getAvgXY] $axis}]
    set best_span {}
    for {set k 1} {$k < [llength $at]} {incr k} {
      set longer [expr {max([lindex $at [expr {$k - 1}]] - [lindex $at 0], [lindex $at end] - [lindex $at $k])}]
      # ties go to the cut nearest the median
      if {$best_span eq "" || $longer < $best_span ||
          ($longer == $best_span && abs($k - [llength $at] / 2) < abs($half - [llength $at] / 2))} {
        set best_span $longer
        set half $k
      }
    }
  } elseif {$cut ne "median"} {
    utl::error FLW 1005 "clock_split_net: cut must be median or span, not $cut."
  }
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]

  set original [[$net getFirstOutput] getInst]
  set clone [odb::dbInst_create $block [$original getMaster] "[$original getName]$suffix"]
  [$clone findITerm A] connect [[$original findITerm A] getNet]
  set output [odb::dbNet_create $block "[$net getName]$suffix"]
  $output setSigType CLOCK
  [$clone findITerm Y] connect $output
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $output
  }
  set source [[[$original findITerm A] getNet] getFirstOutput]
  if {$place eq "balanced" && $source ne "NULL"} {
    lassign [$source getAvgXY] found source_x source_y
  } elseif {$place ne "centre"} {
    utl::error FLW 1024 "clock_split_net: place must be centre or balanced, and balanced needs a driven input."
  }
  foreach inst [list $original $clone] group [list $first $second] {
    lassign [clock_centroid $group] x y
    if {$place eq "balanced"} {
      lassign [clock_balanced_point $source_x $source_y $x $y $group] x y
    }
    set box [$inst getBBox]
    $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
    $inst setPlacementStatus PLACED
  }
  return [list $original [llength $first] [llength $second]]
}
