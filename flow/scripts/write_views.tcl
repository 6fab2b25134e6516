# Timing view of one corner (VIEW_CORNER) and the abstract LEF of a placed or built block
# (VIEW_SOURCE), with the routed block's parasitics when VIEW_SPEF names them. Only that corner's
# Liberty is loaded: with several, every view gets the slow corner's clock-to-output. The view
# carries the constraints' derates (view_derates.tcl) and is timed from the clock edge that the
# parent delivers (VIEW_CLOCK_EDGE).
set corner $::env(VIEW_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEW_SOURCE)

proc read_parasitics {} {
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    report_parasitic_annotation
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}

# Ports that a clock is defined on
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if {$port ne ""} {
        lappend ports $port
      }
    }
  }
  return $ports
}

set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]

# Probe session (VIEW_EDGE_PROBE names its output): the edge at each clock port with the driving
# cell of the level's own constraints (VIEW_EDGE_SDC), one line a port.
if {[info exists ::env(VIEW_EDGE_PROBE)]} {
  read_sdc [expr {[info exists ::env(VIEW_EDGE_SDC)] ? $::env(VIEW_EDGE_SDC) : $::env(VIEW_SDC)}]
  read_parasitics
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set sink [open $::env(VIEW_EDGE_PROBE) w]
  foreach port [clock_ports] {
    puts $sink [list [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
      [get_property $port slew_min_rise] [get_property $port slew_min_fall]]
  }
  close $sink
  exit
}

# The views are read without the ports' driving cell, which write_timing_model would add to every
# arc, and keep the scan arcs for the top's shift mode.
set ::timing_views 1
read_sdc $::env(VIEW_SDC)
read_parasitics
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Clock edge. Without a driving cell the clock port has an ideal edge, and the level's first clock
# buffer is then faster than at any real edge (BUFx24 at SS: 6.8 ps faster than at an 18 ps edge),
# which shifts every arc. VIEW_CLOCK_EDGE gives the edge that the parent delivers, as
# corner:ps pairs, or 'sdc' for the edge that the driving cell of VIEW_EDGE_SDC gives at the
# port's own load (a probe session of this script measures it).
if {![info exists ::env(VIEW_CLOCK_EDGE)] || $::env(VIEW_CLOCK_EDGE) eq ""} {
  utl::error FLW 1035 "VIEW_CLOCK_EDGE is not set: the views need the clock edge that the parent delivers."
}
set ports [clock_ports]
if {[llength $ports] == 0} {
  utl::error FLW 1036 "No clock of $::env(DESIGN_NAME) is defined on a port."
}
if {$::env(VIEW_CLOCK_EDGE) eq "sdc"} {
  set probe $::env(LOG_DIR)/views_${corner}_edge.txt
  file delete $probe
  set command [list env VIEW_EDGE_PROBE=$probe [info nameofexecutable] -no_init -no_splash -exit [info script]]
  if {[catch {exec {*}$command >& $::env(LOG_DIR)/views_${corner}_edge.log} message] || ![file exists $probe]} {
    utl::error FLW 1037 "The clock edge probe failed ($::env(LOG_DIR)/views_${corner}_edge.log): $message"
  }
  set source [open $probe]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  if {[llength $lines] != [llength $ports]} {
    utl::error FLW 1038 "The clock edge probe gave [llength $lines] ports for [llength $ports]."
  }
  foreach line $lines {
    lassign $line name max_rise max_fall min_rise min_fall
    foreach value [list $max_rise $max_fall $min_rise $min_fall] {
      if {![string is double -strict $value] || $value <= 0} {
        utl::error FLW 1039 "The clock edge probe gave no edge at $name: $line"
      }
    }
    set_input_transition -rise -max $max_rise [get_ports $name]
    set_input_transition -fall -max $max_fall [get_ports $name]
    set_input_transition -rise -min $min_rise [get_ports $name]
    set_input_transition -fall -min $min_fall [get_ports $name]
    utl::info FLW 1040 [format "Clock edge at %s from the driving cell of the constraints: rise %.1f, fall %.1f ps" \
      $name $max_rise $max_fall]
  }
} else {
  set edges [dict create {*}[string map {: " "} $::env(VIEW_CLOCK_EDGE)]]
  if {![dict exists $edges $corner] || ![string is double -strict [dict get $edges $corner]] \
      || [dict get $edges $corner] <= 0} {
    utl::error FLW 1041 "VIEW_CLOCK_EDGE ($::env(VIEW_CLOCK_EDGE)) gives no edge for the $corner corner."
  }
  set_input_transition [dict get $edges $corner] $ports
  utl::info FLW 1040 [format "Clock edge at %s from the parent: %.1f ps" [get_full_name $ports] [dict get $edges $corner]]
}

set name $::env(DESIGN_NAME)
set plain_view $::env(LOG_DIR)/views_${corner}_plain.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $plain_view

# On-chip variation
set ::env(VIEW_FOLD_TABLE) $::env(LOG_DIR)/views_${corner}_derates.txt
set ::env(VIEW_EDGE_TABLE) $::env(LOG_DIR)/views_${corner}_edges.txt
source [file join [file dirname [info script]] view_derates.tcl]
exec python3 [file join [file dirname [info script]] fold_view_derates.py] $plain_view $::env(VIEW_FOLD_TABLE) \
  --edges $::env(VIEW_EDGE_TABLE) \
  --corner $corner --out $::env(VIEW_DIR)/${name}_$corner.lib >@ stdout
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set source [open $lef]
  set text [read $source]
  close $source

  # Die outline as rectangles, one per run of rows with the same extent in x
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size]} {incr i} {
    lappend outline [list [[$points get $i] getX] [[$points get $i] getY]]
  }
  lappend outline [lindex $outline 0]
  set edges {}
  set levels {}
  foreach from [lrange $outline 0 end-1] to [lrange $outline 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    lappend levels $y0
    if {$x0 == $x1 && $y0 != $y1} {
      lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set levels [lsort -integer -unique $levels]
  set die_rects {}
  foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low <= $bottom && $high >= $top} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      set merged 0
      for {set i 0} {$i < [llength $die_rects]} {incr i} {
        lassign [lindex $die_rects $i] x0 y0 x1 y1
        if {$x0 == $left && $x1 == $right && $y1 == $bottom} {
          lset die_rects $i [list $x0 $y0 $x1 $top]
          set merged 1
        }
      }
      if {!$merged} {
        lappend die_rects [list $left $bottom $right $top]
      }
    }
  }

  # A die that is not a rectangle (the top's L) has system obstructions over its cut-outs on
  # every layer, which write_abstract_lef counts as occupied, so its obstructions fill the
  # bounding box. They are clipped to the die here, and every pin must lie within the die.
  if {[llength $die_rects] > 1} {
    set lines {}
    set section ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*PIN\s} $line]} {
        set section pin
      } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
      } elseif {[regexp {^\s*END\s+\S} $line] || ($section eq "obs" && [regexp {^\s*END\s*$} $line])} {
        set section ""
      }
      set rect [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]
      if {$rect} {
        set box {}
        foreach value [list $x0 $y0 $x1 $y1] {
          lappend box [expr {round($value * $dbu)}]
        }
        lassign $box x0 y0 x1 y1
        set clipped {}
        set inside 0
        foreach die $die_rects {
          lassign $die dx0 dy0 dx1 dy1
          set cx0 [expr {max($x0, $dx0)}]
          set cy0 [expr {max($y0, $dy0)}]
          set cx1 [expr {min($x1, $dx1)}]
          set cy1 [expr {min($y1, $dy1)}]
          if {$cx0 < $cx1 && $cy0 < $cy1} {
            lappend clipped [list $cx0 $cy0 $cx1 $cy1]
            incr inside [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
          }
        }
      }
      if {$section eq "pin" && $rect && $inside != ($x1 - $x0) * ($y1 - $y0)} {
        utl::error FLW 990 "A pin shape of $name reaches outside the die: [string trim $line]"
      }
      if {$section eq "obs" && [regexp {^\s*LAYER\s} $line]} {
        set layer $line
        continue
      }
      if {$section eq "obs" && $rect} {
        foreach box $clipped {
          if {$layer ne ""} {
            lappend lines $layer
            set layer ""
          }
          set words {}
          foreach value $box {
            lappend words [string trimright [string trimright [format %.6f [expr {double($value) / $dbu}]] 0] .]
          }
          lappend lines "${indent}RECT  [join $words { }] ;"
        }
        continue
      }
      if {$section eq "obs" && ![regexp {^\s*(OBS\s*)?$} $line]} {
        utl::error FLW 991 "Unexpected line in the obstructions of $name: $line"
      }
      lappend lines $line
    }
    set text [join $lines "\n"]
    utl::info FLW 992 "$name: obstructions clipped to the die's [llength $die_rects] rectangles."
  } else {
    # The top mirrors one lane (FN), which the abstract must allow; write_abstract_lef states no
    # symmetry. A die with cut-outs keeps its own orientation on the chip, so it gets none.
    regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
  }

  set sink [open $lef w]
  puts -nonewline $sink $text
  close $sink
}
