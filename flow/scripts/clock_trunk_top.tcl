# Clock trunk of re_top. The file serves as both PRE_CTS_TCL and POST_CTS_TCL: the first pass
# places the trunk, the second runs once the tree builder has built below the trunk's taps.

proc trunk_dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc trunk_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

source [file join [file dirname [info script]] clock_split.tcl]

proc trunk_over_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# A buffer's instance takes its output net's name with _buffer added: Verilog keeps nets and
# instances in one name space, so equal names make the netlist unreadable.
proc trunk_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer_master] "${name}_buffer"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Buffers from (x0, y0) to (x1, y1), along y first and then along x, at most CLOCK_TRUNK_SPAN um
# apart. None stands over a macro: the wire crosses a lane on M7, and a buffer there would be
# legalised far off its route.
proc trunk_route {name input x0 y0 x1 y1} {
  set span [trunk_dbu $::env(CLOCK_TRUNK_SPAN)]
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set stages [expr {max(1, int(ceil($length / double($span))))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    if {$stage < $stages && [trunk_over_macro $x $y]} {
      continue
    }
    set net [trunk_buffer "${name}_$stage" $net $x $y]
    lappend ::trunk_nets $net
  }
  return $net
}

# Clock sinks below a net, through buffers and inverters; clock gates end the search.
proc trunk_sinks_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        # The tree builder's dummy loads drive nothing.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc trunk_is_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# Late arrival of the rising edge at the slow corner (ps), for every register and macro clock pin
proc trunk_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc trunk_mean {arrivals iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    if {[dict exists $arrivals $iterm]} {
      set sum [expr {$sum + [dict get $arrivals $iterm]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# A hardened block's insertion at one corner: midway between its view's clock tree paths
proc trunk_insertion {master corner} {
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach file $::env($variable) {
    if {[string match *.gz $file]} {
      continue
    }
    set source [open $file]
    set text [read $source]
    close $source
    if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} {
      continue
    }
    set pattern {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
    if {![regexp [format $pattern min] $text -> low] || ![regexp [format $pattern max] $text -> high]} {
      utl::error FLW 951 "$file gives $master no clock tree paths."
    }
    return [expr {($low + $high) / 2.0}]
  }
  utl::error FLW 952 "No $corner view of $master among the libraries."
}

set block [ord::get_db_block]
set trunk_clock $::env(CLOCK_TRUNK)
set ::trunk_buffer_master BUFx24_ASAP7_75t_L

if {![info exists ::trunk_taps]} {
  # Macro clock pins held back (SRAMs and lanes)
  source [file join [file dirname [info script]] cts_pre.tcl]

  # Clock gates stand at the centre of the registers they clock. The placer put them beside their
  # enable logic, up to 86 um from the root buffer that the tree builder puts among the registers,
  # and an ICGx1 driving that wire gave 105 to 268 ps at its output at the slow corner.
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads [trunk_sinks_below $gated]
    if {![llength $loads]} {
      continue
    }
    lassign [clock_centroid $loads] x y
    set box [$inst getBBox]
    lassign [$inst getLocation] x0 y0
    $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
    utl::info FLW 962 [format "%s: %d loads, moved %.1f um to their centre." [$inst getName] [llength $loads] \
      [trunk_um [expr {abs($x - $x0) + abs($y - $y0)}]]]
  }
  detailed_placement

  # Lane row and short arm
  set lanes {}
  foreach entry $::held_clock_pins {
    lassign $entry name root master
    if {$root eq $trunk_clock && ![string match fakeram* $master]} {
      lappend lanes [$block findInst $name]
    }
  }
  set row_bottom [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
  set row {}
  set arm {}
  foreach lane $lanes {
    if {[[$lane getBBox] yMin] == $row_bottom} {
      lappend row $lane
    } else {
      lappend arm $lane
    }
  }
  set row_top [tcl::mathfunc::max {*}[lmap lane $row {[$lane getBBox] yMax}]]
  set arm_east [tcl::mathfunc::max {*}[lmap lane $arm {[$lane getBBox] xMax}]]
  set row_east_edges [lsort -integer [lmap lane $row {[$lane getBBox] xMax}]]
  utl::info FLW 953 [format "Lane row from %.2f to %.2f um, short arm's lanes to x = %.2f um." \
    [trunk_um $row_bottom] [trunk_um $row_top] [trunk_um $arm_east]]

  # Sink groups. Sinks north of the lane row's middle belong to the north side: the hub east of
  # the short arm's lanes, and the channel under them. The south strip is cut under each lane's
  # east edge. Registers and clock gates get taps of their own, so that the gated branches can be
  # balanced against the plain ones after the tree is built.
  set root_net [$block findNet $trunk_clock]
  set middle [expr {($row_bottom + $row_top) / 2}]
  set groups {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y >= $middle} {
      set region [expr {$x >= $arm_east ? "hub" : "arm"}]
    } else {
      set segment 0
      while {$segment < [llength $row_east_edges] - 1 && $x > [lindex $row_east_edges $segment]} {
        incr segment
      }
      set region "strip$segment"
    }
    set kind [expr {[trunk_is_gate $iterm] ? "gates" : "regs"}]
    dict lappend groups "${region}_$kind" $iterm
  }

  # Root at the clock pin, just inside the core
  set port [lindex [$root_net getBTerms] 0]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_y [expr {max([$core yMin], min([$core yMax], [$pin_box yMin]))}]
  set ::trunk_nets {}
  set root [trunk_route "${trunk_clock}_trunk_root" $root_net $root_x $root_y $root_x $root_y]

  # One branch a side. The north branch stands over the row's top edge at the pin's x, so that its
  # wire crosses the row straight on M7; the south branch stands at its sinks' centroid.
  set north_sinks {}
  set south_sinks {}
  dict for {name iterms} $groups {
    if {[string match strip* $name]} {
      lappend south_sinks {*}$iterms
    } else {
      lappend north_sinks {*}$iterms
    }
  }
  set north_y [expr {$row_top + [trunk_dbu 2]}]
  set north [trunk_route "${trunk_clock}_trunk_north" $root $root_x $root_y $root_x $north_y]
  lassign [clock_centroid $south_sinks] south_x south_y
  set south [trunk_route "${trunk_clock}_trunk_south" $root $root_x $root_y $south_x $south_y]
  set branches [dict create north [list $north $root_x $north_y] south [list $south $south_x $south_y]]

  # Taps at each group's centroid
  set ::trunk_taps {}
  dict for {name iterms} $groups {
    lassign [dict get $branches [expr {[string match strip* $name] ? "south" : "north"}]] branch bx by
    lassign [clock_centroid $iterms] x y
    set tap [trunk_route "${trunk_clock}_trunk_$name" $branch $bx $by $x $y]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap
    }
    dict set ::trunk_taps $name [$tap getName]
    utl::info FLW 954 [format "%s: %d sinks on %s at (%.1f, %.1f) um." $name [llength $iterms] [$tap getName] \
      [trunk_um $x] [trunk_um $y]]
  }

  # Lane taps: a buffer of its own 3 um outside each lane's clock pin, on the side it faces, fed
  # from the branch on that side
  set ::trunk_lanes {}
  foreach lane $lanes {
    set pin [$lane findITerm clk]
    lassign [$pin getAvgXY] found x y
    set box [$lane getBBox]
    set gap [trunk_dbu 3]
    set y [expr {$y <= [$box yMin] + $gap ? [$box yMin] - $gap : [$box yMax] + $gap}]
    set side [expr {[lsearch $row $lane] >= 0 ? "south" : "north"}]
    lassign [dict get $branches $side] branch bx by
    set tap [trunk_route "[$lane getName]_clk_tap" $branch $bx $by $x $y]
    $pin connect $tap
    dict set ::trunk_lanes [$lane getName] [$tap getName]
  }
  set ::held_clock_pins [lsearch -all -inline -not -index 2 $::held_clock_pins [[[lindex $lanes 0] getMaster] getName]]

  # The trunk's long wires: double spacing on M5 to M7, double width on M7 only
  # M5 and M6 are RECTONLY, and a double-width wire meeting a via there leaves a notch that the
  # router cannot mend (84 Rect Only markers on the trunk nets after eight iterations).
  set tech [[ord::get_db] getTech]
  set widths {}
  set spacings {}
  foreach name {M5 M6 M7} {
    set layer [$tech findLayer $name]
    set scale [expr {$name eq "M7" ? 2 : 1}]
    lappend widths $name [expr {$scale * [trunk_um [$layer getWidth]]}]
    lappend spacings $name [expr {2 * [trunk_um [$layer getSpacing]]}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  set ends [concat [dict values $::trunk_taps] [dict values $::trunk_lanes]]
  foreach net [concat [list $root_net] $::trunk_nets] {
    if {[$net getName] ni $ends} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }

  # The tree builder works only below the taps. A gated net gets a tree only when listed, and the
  # other clocks are listed by their root nets.
  set clock_nets [dict values $::trunk_taps]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend clock_nets [$gated getName]
      }
    }
  }
  foreach clock [all_clocks] {
    if {[get_name $clock] ne $trunk_clock} {
      foreach source [get_property $clock sources] {
        lappend clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
      }
    }
  }
  # The names go over as one plain string: a Tcl list would brace the escaped names of the gated nets.
  # The tree builder moves a buffer that lands on a macro to the macro's edge, and piled them in
  # the top row of the hub's SRAM channels; without that, the detailed placer finds each a row
  # beside the macro.
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -clk_nets [join $clock_nets " "]]

  detailed_placement
  utl::info FLW 955 "Clock trunk of $trunk_clock: [llength $::trunk_nets] buffers, [dict size $::trunk_taps] taps, [llength $lanes] lane taps."
  return
}

# After the tree
# A buffer that drives only clock sinks stands at their centre. The tree builder leaves some at
# the branch point of their level, up to 105 um from the registers they clock.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$inst findITerm A] getNet] eq "NULL"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
    lappend loads $iterm
  }
  if {!$leaf || ![llength $loads]} {
    continue
  }
  lassign [clock_centroid $loads] x y
  lassign [[$inst findITerm Y] getAvgXY] found bx by
  if {abs($x - $bx) + abs($y - $by) > [trunk_dbu 10]} {
    set box [$inst getBBox]
    $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
    incr moved
  }
}
detailed_placement
utl::info FLW 963 "$moved leaf buffers of the tree moved to the centre of their sinks."

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A gate that clocks a macro directly, the sensor behind its cell-free column, drives it through a
# buffer of its own: the ICGx1 alone gave 175 ps over the column's 58 um.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set blocks [lmap iterm [$gated getITerms] {expr {[[$iterm getInst] isBlock] ? $iterm : [continue]}}]
  if {![llength $blocks]} {
    continue
  }
  lassign [[$inst findITerm GCLK] getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer_master] "[$gated getName]_drive_buffer"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "[$gated getName]_drive"]
  $output setSigType CLOCK
  foreach iterm $blocks {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $output
  utl::info FLW 964 "[$inst getName] drives [llength $blocks] macro clock pins through [$buffer getName]."
}

# A tree net whose slowest load sees more than CLOCK_SPLIT_SLEW_PS at the slow corner is split in
# two along its longer side, the driver cloned, and each half's driver put at its centre. The
# bottom level of the tree builder's H-tree spreads up to 14 leaf buffers over 100 um (133 ps).
proc trunk_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return $worst
}

set split_limit $::env(CLOCK_SPLIT_SLEW_PS)
for {set round 1} {$round <= 3} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clk_trunk* [$net getName]] || [string match *_clk_tap* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2 || [trunk_load_slew $net] <= $split_limit} {
      continue
    }
    clock_split_net $net $loads "_split$round"
    incr splits
  }
  utl::info FLW 965 "Split round $round: $splits tree nets over $split_limit ps split in two."
  if {!$splits} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

# A clock net behind a clock gate
proc trunk_gated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Each SRAM is clocked at the level of the free-running leaves that clock the registers launching
# its inputs or capturing its outputs (address, enables and read data in re_stage). Those
# registers are scattered over several leaves, so the SRAM gets a buffer of its own beside its pin,
# a twin of the nearest of those leaves' buffers on the same input net. Leaves behind a clock gate
# would stop the SRAM with their registers and are passed over.
foreach entry $::held_clock_pins {
  lassign $entry name root master
  set pin [[$block findInst $name] findITerm clk]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set registers [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                        [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
  set counts {}
  foreach clock_pin [get_pins -quiet -of_objects $registers -filter "is_clock"] {
    set net [[sta::sta_to_db_pin $clock_pin] getNet]
    if {$net ne "NULL" && ![trunk_gated $net]} {
      dict incr counts $net
    }
  }
  if {[dict size $counts] == 0} {
    utl::error FLW 956 "$name: none of its data registers has a free-running clock leaf."
  }
  lassign [$pin getAvgXY] found x y
  set best {}
  dict for {net count} $counts {
    lassign [[$net getFirstOutput] getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  lassign $best distance leaf
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set twin [odb::dbInst_create $block [$leaf_buffer getMaster] "${name}_clk_leaf_buffer"]
  $twin setLocation [expr {int($x)}] [expr {int($y)}]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set twin_net [odb::dbNet_create $block "${name}_clk_leaf"]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  $pin connect $twin_net
  utl::info FLW 957 [format "%s: a twin of %s (%.1f um away), which clocks %d of its %d data registers." $name \
    [$leaf_buffer getName] [trunk_um $distance] [dict get $counts $leaf] [llength $registers]]
}
set ::held_clock_pins {}

# Balance. Every register tap, every clock gate and every lane is a group. A group's arrival is the
# mean late arrival at its registers at the slow corner, or for a lane its pin's arrival plus the
# lane's own insertion. Groups that come early get buffers ahead of them until they are within
# CLOCK_TRUNK_TOLERANCE ps of the latest.
proc trunk_pad {name loads} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  lassign [clock_centroid $loads] x y
  # The first pad of a group drives the group's roots, which splitting may have spread apart.
  set master [expr {[llength $loads] > 1 ? "BUFx12f_ASAP7_75t_L" : $::trunk_pad_master}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
}

set ::trunk_pad_master BUFx4_ASAP7_75t_L
set lane_master [[[$block findInst [lindex [dict keys $::trunk_lanes] 0]] getMaster] getName]
set ::trunk_lane_insertion [trunk_insertion $lane_master slow]
set groups {}
dict for {name tap} $::trunk_taps {
  set net [$block findNet $tap]
  if {[string match *_regs $name]} {
    dict set groups $name [list regs $net]
    continue
  }
  foreach iterm [trunk_sinks_below $net] {
    if {[trunk_is_gate $iterm]} {
      dict set groups [[$iterm getInst] getName] [list gate $iterm]
    }
  }
}
dict for {name tap} $::trunk_lanes {
  dict set groups $name [list lane [[[[$block findNet $tap] getFirstOutput] getInst] findITerm A]]
}

proc trunk_registers {iterms} {
  set found {}
  foreach iterm $iterms {
    if {![[$iterm getInst] isBlock] && ![trunk_is_gate $iterm]} {
      lappend found $iterm
    }
  }
  return $found
}

proc trunk_group_arrival {arrivals kind object} {
  switch $kind {
    regs {
      return [trunk_mean $arrivals [trunk_registers [trunk_sinks_below $object]]]
    }
    gate {
      return [trunk_mean $arrivals [trunk_registers [trunk_sinks_below [[[$object getInst] findITerm GCLK] getNet]]]]
    }
    lane {
      foreach iterm [[[[$object getInst] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          return [expr {[get_property $pin arrival_max_rise] + $::trunk_lane_insertion}]
        }
      }
    }
  }
}

# The latest group sets the target once, so that a group that overshoots cannot move it. A group
# that is still early gets one buffer in the first round, and then half as many as its lateness
# takes at the delay per buffer that its last round added: a chain of pads came out slower per
# buffer than the first pad, and a full count overshot by up to 100 ps.
set tolerance $::env(CLOCK_TRUNK_TOLERANCE)
set steps {}
set padded {}
set target {}
for {set round 1} {$round <= $::env(CLOCK_TRUNK_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set arrivals [trunk_arrivals]
  set means {}
  dict for {name group} $groups {
    dict set means $name [trunk_group_arrival $arrivals {*}$group]
  }
  if {$target eq {}} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    foreach {name mean} [lrange [lsort -stride 2 -index 1 -real -decreasing $means] 0 5] {
      utl::info FLW 960 [format "Latest before balancing: %s at %.1f ps." $name $mean]
    }
  }
  dict for {name pads} $padded {
    dict set steps $name [expr {([dict get $means $name] - [dict get $previous $name]) / $pads}]
  }
  set previous $means
  set padded {}
  dict for {name group} $groups {
    set late [expr {$target - [dict get $means $name]}]
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 0.0}]
    if {$late <= $tolerance || $late < $step / 2} {
      continue
    }
    set pads [expr {$step > 1.0 ? max(1, int(($late - $tolerance / 2.0) / $step / 2)) : 1}]
    lassign $group kind object
    for {set pad 0} {$pad < $pads} {incr pad} {
      set loads [switch $kind {
        regs {lsearch -all -inline -not -exact [$object getITerms] [$object getFirstOutput]}
        gate {list $object}
        lane {list $object}
      }]
      trunk_pad "[string map {\\ {} [ _ ] _ . _} $name]_pad[incr ::trunk_pad_count]" $loads
    }
    dict set padded $name $pads
  }
  utl::info FLW 958 [format "Balance round %d: target %.1f ps, %d buffers in %d groups." $round $target \
    [tcl::mathop::+ 0 {*}[dict values $padded]] [dict size $padded]]
  if {![dict size $padded]} {
    break
  }
}
if {[dict size $padded]} {
  estimate_parasitics -placement
  set arrivals [trunk_arrivals]
  dict for {name group} $groups {
    dict set means $name [trunk_group_arrival $arrivals {*}$group]
  }
}
dict for {name mean} $means {
  utl::info FLW 959 [format "%-50s %7.1f ps" $name $mean]
}
detailed_placement

# Timing repair as for every level
source [file join [file dirname [info script]] cts_post.tcl]
