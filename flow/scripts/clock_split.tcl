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

# The loads are sorted along the net's longer side and the far half moves to a clone of the
# driver, named with the suffix; each half's driver then stands at that half's centre.
proc clock_split_net {net loads suffix} {
  set block [ord::get_db_block]
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] < [lindex [$b getAvgXY] $axis] ? -1 : 1}}} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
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
  foreach inst [list $original $clone] group [list $first $second] {
    lassign [clock_centroid $group] x y
    set box [$inst getBBox]
    $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
    $inst setPlacementStatus PLACED
  }
  return [list $original [llength $first] [llength $second]]
}
