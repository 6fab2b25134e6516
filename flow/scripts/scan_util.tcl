# Scan procedures shared by the stitcher and the floorplan check

proc scan_is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock port's flops, traced through buffers, inverters and clock gates. The clocks that reach
# an input pin of each macro or hardened block are kept in ::scan_block_clocks for scan_first_stage.
proc scan_clock_domains {block clocks} {
  set domain {}
  set ::scan_block_clocks [dict create]
  foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 930 "Scan clock $clock is not a connected port."
    }
    set queue [list [$bterm getNet]]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[scan_is_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set domain [$inst getName] $clock
          }
        } elseif {[$inst isBlock]} {
          dict lappend ::scan_block_clocks [$inst getName] $clock
        } else {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
  }
  return $domain
}

# A flop that samples another clock's data, or an asynchronous input port (SCAN_ASYNC_PORTS),
# through logic alone is a synchroniser's first stage, and no chain may end on it. Another clock's
# data is a flop of another clock, or an output pin of a macro or hardened block that the flop's own
# clock alone does not reach (the thermal sensor's alarm on sens_clk, or a block that no scan clock
# reaches); scan_clock_domains must have run first.
proc scan_first_stage {block name domain async_ports} {
  if {![info exists ::scan_block_clocks]} {
    utl::error FLW 937 "scan_first_stage: the macros' clocks are unknown; run scan_clock_domains first."
  }
  set own [dict get $domain $name]
  set queue [list [[[$block findInst $name] findITerm D] getNet]]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 2000} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $async_ports} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_is_flop $inst]} {
        if {[dict exists $domain [$inst getName]] && [dict get $domain [$inst getName]] ne $own} {
          return 1
        }
      } elseif {[$inst isBlock]} {
        set clocks {}
        if {[dict exists $::scan_block_clocks [$inst getName]]} {
          set clocks [lsort -unique [dict get $::scan_block_clocks [$inst getName]]]
        }
        if {$clocks ne [list $own]} {
          return 1
        }
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return 0
}

# A serpentine through a set of points {x y ...}: bands across the main axis, alternating direction
proc scan_serpentine {points main band ascending {first_forward 1}} {
  set across [expr {1 - $main}]
  set bands {}
  foreach point $points {
    dict lappend bands [expr {int(floor(double([lindex $point $main]) / $band))}] $point
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$ascending} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward $first_forward
  foreach key $keys {
    set row [lsort -real -index $across [dict get $bands $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}
