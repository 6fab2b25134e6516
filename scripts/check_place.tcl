# Placement gate for CI: every endpoint constrained and every constraint matching in one mode;
# every macro legal; every supply pin connected and each supply net a connected grid.
# Runs in the flow's environment (make run) with CHECK_ODB and CHECK_SDC, once for each mode;
# CHECK_GRID_ONLY=1 for a database before detailed placement.
# Exits with 1 on any miss.
source [file join [file dirname [info script]] check_common.tcl]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Constraints: the object queries report what matched nothing.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::check_original_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

set sdc $::env(CHECK_SDC)
set ::unmatched {}
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} error]
set messages [utl::redirectStringEnd]
puts $messages
if {$failed} {
  miss "$sdc does not read: $error"
}
foreach query $::unmatched {
  miss "$sdc: $query matches nothing"
}
# The timer's own objections, such as an exception from a pin that starts no path. STA-1010 (no
# common period of two clocks) only says that they are asynchronous.
foreach line [split $messages "\n"] {
  if {([string match {*WARNING STA-*} $line] || [string match {*ERROR STA-*} $line]) \
      && ![string match {*STA-1010*} $line]} {
    miss "$sdc: [string trim $line]"
  }
}

# OpenSTA passes no clock edge through a clock gate whose ENA or SE is held at 1 (the shift mode
# holds scan_en high), so the registers behind such a gate look unclocked here. signoff times them,
# so their pins are counted and left out.
set behind {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[sta::pin_sim_logic_value [get_pins $name/SE]] ne "1" && [sta::pin_sim_logic_value [get_pins $name/ENA]] ne "1"} {
    continue
  }
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } else {
        dict set behind [string map {\\ {}} [$load getName]] 1
      }
    }
  }
}

set report [file join $::env(OBJECTS_DIR) check_setup_[file rootname [file tail $sdc]].txt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops \
  -generated_clocks > $report
set source [open $report]
set lines [split [string trim [read $source]] "\n"]
close $source
set gated 0
set findings {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match Warning:* $line]} {
    continue
  }
  set owner [string map {\\ {}} [file dirname $line]]
  if {[dict exists $behind $owner]} {
    incr gated
    continue
  }
  # A pin whose every startpoint is behind such a gate looks unconstrained for the same reason.
  if {[string first / $line] > 0} {
    set starts [get_fanin -to [get_pins $line] -startpoints_only -flat]
  } else {
    set starts [get_fanin -to [get_ports $line] -startpoints_only -flat]
  }
  set all_behind [llength $starts]
  foreach start $starts {
    set name [string map {\\ {}} [get_full_name $start]]
    if {![dict exists $behind [file dirname $name]]} {
      set all_behind 0
      break
    }
  }
  if {$all_behind} {
    incr gated
  } else {
    lappend findings $line
  }
}
foreach line $lines {
  if {[string match Warning:* [string trim $line]] && ![string match "*unconstrained endpoints*" $line]} {
    miss "$sdc: [string trim $line]"
  }
}
if {[llength $findings]} {
  miss "$sdc: [llength $findings] unconstrained endpoints, first [lrange $findings 0 4] ($report)"
} else {
  pass "$sdc: every endpoint constrained and every name matched ($gated behind held clock gates left to signoff)"
}

# Macros
# A point inside the outline, by counting crossings
proc inside_outline {points x y} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] ax ay
    lassign [lindex $points [expr {($i + 1) % $count}]] bx by
    if {($ay > $y) != ($by > $y) && $x < $ax + double($bx - $ax) * ($y - $ay) / ($by - $ay)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set die [$block getDieArea]
set vector [[$block getDieAreaPolygon] getPoints]
set polygon {}
for {set i 0} {$i < [$vector size] - 1} {incr i} {
  lappend polygon [list [[$vector get $i] getX] [[$vector get $i] getY]]
}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER PLACED}} {
    miss "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss "macro $name reaches outside the die"
  }
  # An inner corner of the die outline must not fall inside the macro.
  foreach point $polygon {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      miss "macro $name crosses the die outline"
    }
  }
  set x0 [expr {[$box xMin] + 1}]
  set y0 [expr {[$box yMin] + 1}]
  set x1 [expr {[$box xMax] - 1}]
  set y1 [expr {[$box yMax] - 1}]
  foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
    if {![inside_outline $polygon $x $y]} {
      miss "macro $name has a corner outside the die outline"
      break
    }
  }
  set master [$inst getMaster]
  set orient [$inst getOrient]
  if {$orient in {MX R180} && ![$master getSymmetryX]} {
    miss "macro $name is $orient, but its master is not symmetric in X"
  }
  if {$orient in {MY R180} && ![$master getSymmetryY]} {
    miss "macro $name is $orient, but its master is not symmetric in Y"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
pass "[llength $macros] macros checked"

# Supplies: every supply pin on its net, and each net one connected grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$floating <= 5} {
        miss "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
    }
  }
}
if {$floating > 5} {
  miss "[expr {$floating - 5}] more unconnected supply pins"
}
# Before detailed placement the cells are off their rows, so only the grid itself is checked.
set grid_only [expr {[info exists ::env(CHECK_GRID_ONLY)] && $::env(CHECK_GRID_ONLY)}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] {*}[expr {$grid_only ? "-floorplanning" : ""}]} error]} {
    miss "supply net [$net getName]: $error"
  } else {
    pass "supply net [$net getName] is one grid"
  }
}

if {$misses} {
  puts "PLACEMENT CHECK FAILED: $misses misses"
  exit 1
}
puts "PLACEMENT CHECK PASSED"
