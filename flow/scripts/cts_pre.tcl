# Clock wires run on M5 and above; the platform's average clock resistance is for the lower layers.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs and the lanes on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net here and join the tree afterwards
# (cts_post.tcl).
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] || $master eq "re_lane"} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      lappend ::held_clock_pins [list [$inst getName] [[$pin getNet] getName] $master]
      $pin disconnect
    }
  }
}
utl::info FLW 940 "[llength $::held_clock_pins] macro clock pins held back from the tree."

# Clock regions (re_top): the lanes block M1 to M6, so a branch that serves registers both north
# and south of the lane row runs its wire over a lane on M7 alone, and the tree's estimate of it is
# far off (first pass: clock leaf nets with up to 500 ps of wire). CLOCK_SPLIT = "ROOT Y" gives
# the sinks of ROOT at or above Y um a root buffer of their own (net ROOT_north) and the others
# another (ROOT_south), each placed at its sinks' centroid, so that no branch below them crosses
# the lane row. The tree builder then builds one tree under each and balances them.
if {[info exists ::env(CLOCK_SPLIT)] && $::env(CLOCK_SPLIT) ne ""} {
  lassign $::env(CLOCK_SPLIT) split_root split_edge
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root_net [$block findNet $split_root]
  set members [dict create north {} south {}]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend members [expr {$y >= $split_edge * $dbu ? "north" : "south"}] [list $iterm $x $y]
  }
  set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  foreach side {north south} {
    set group [dict get $members $side]
    if {[llength $group] == 0} {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach entry $group {
      lassign $entry iterm x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set net [odb::dbNet_create $block "${split_root}_${side}"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "${split_root}_${side}_root"]
    $buffer setLocation [expr {int($sx / [llength $group])}] [expr {int($sy / [llength $group])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 944 [format "%s: %d sinks on %s, root buffer at (%.1f, %.1f) um." $split_root \
      [llength $group] [$net getName] [expr {$sx / [llength $group] / $dbu}] [expr {$sy / [llength $group] / $dbu}]]
  }
  # The buffers stand where the sinks' centroid falls, which may be over a lane: legalise them.
  detailed_placement
}
