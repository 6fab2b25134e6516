# Probes of the global router around the lanes of a top. A diagnostic, not a check: it writes
# nothing and judges nothing. openroad -exit scripts/grt_lane_probe.tcl with
#   PROBE_GRT_ODB  a top's 5_1_grt.odb: counts the guides on M7 over a lane's obstruction, in a lane's margin outside it, in the channel
#                  between u_lane0 and u_lane1 and elsewhere, and the guides on M1 to M6 that lie
#                  inside a lane's obstruction (taken from the lane's abstract);
#   PROBE_ODB      a top's 4_cts.odb: adds three test nets from the hub's south edge to the south
#                  strip (two straight north-south, one with a jog), routes the whole top globally
#                  with -allow_congestion, and prints the test nets' guides by layer.
# Set one of them for a run.

proc um {value} {
  return [expr {$value / 1000.0}]
}

# A lane instance's obstruction on LAYER in the top's coordinates (R0 and MY placements)
proc lane_obstruction {inst layer} {
  set box [$inst getBBox]
  foreach obs [[$inst getMaster] getObstructions] {
    if {[[$obs getTechLayer] getName] ne $layer} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {[$box xMin] + $width - [$obs xMax]}]
      set x1 [expr {[$box xMin] + $width - [$obs xMin]}]
    } else {
      set x0 [expr {[$box xMin] + [$obs xMin]}]
      set x1 [expr {[$box xMin] + [$obs xMax]}]
    }
    return [list $x0 [expr {[$box yMin] + [$obs yMin]}] $x1 [expr {[$box yMin] + [$obs yMax]}]]
  }
  return {}
}

proc lanes_of {block} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "re_lane"} {
      lappend lanes $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
}

if {[info exists ::env(PROBE_GRT_ODB)]} {
  read_db $::env(PROBE_GRT_ODB)
  set block [ord::get_db_block]
  set lanes [lanes_of $block]
  foreach inst $lanes {
    lassign [lane_obstruction $inst M3] x0 y0 x1 y1
    set box [$inst getBBox]
    puts [format "%s at %.3f %.3f to %.3f %.3f um, M1-M6 obstruction %.3f %.3f to %.3f %.3f um" \
      [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  set lane0 [lindex [$block findInst u_lane0] 0]
  set lane1 [lindex [$block findInst u_lane1] 0]
  set channel [list [[$lane0 getBBox] xMax] [[$lane1 getBBox] xMin]]
  set m7_over 0
  set m7_margin 0
  set m7_channel 0
  set m7_other 0
  array set inside {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set rect [$guide getBox]
      set cx [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set cy [expr {([$rect yMin] + [$rect yMax]) / 2}]
      if {$layer eq "M7"} {
        set where other
        foreach inst $lanes {
          set box [$inst getBBox]
          lassign [lane_obstruction $inst M6] x0 y0 x1 y1
          if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
            set where over
          } elseif {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
            set where margin
          }
        }
        if {$where eq "other" && $cx > [lindex $channel 0] && $cx < [lindex $channel 1]} {
          set where channel
        }
        incr m7_$where
        continue
      }
      foreach inst $lanes {
        set obstruction [lane_obstruction $inst $layer]
        if {$obstruction eq {}} {
          continue
        }
        lassign $obstruction x0 y0 x1 y1
        if {[$rect xMin] >= $x0 && [$rect xMax] <= $x1 && [$rect yMin] >= $y0 && [$rect yMax] <= $y1} {
          incr inside($layer)
        }
      }
    }
  }
  puts "M7 guides: over a lane's obstruction $m7_over, in a lane's margin outside it $m7_margin, in the u_lane0-u_lane1 channel $m7_channel, elsewhere $m7_other"
  set total 0
  foreach layer [lsort [array names inside]] {
    incr total $inside($layer)
  }
  puts "guides on M1-M6 wholly inside a lane's obstruction: $total [array get inside]"
}

if {[info exists ::env(PROBE_ODB)] && ![info exists ::env(PROBE_GRT_ODB)]} {
  read_db $::env(PROBE_ODB)
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set pairs {{250.0 150.12 250.0 20.25} {120.0 150.12 120.0 20.25} {300.0 160.11 240.0 25.11}}
  set k 0
  foreach pair $pairs {
    lassign $pair x1 y1 x2 y2
    set net [odb::dbNet_create $block t_net$k]
    foreach {end x y pin} [list a $x1 $y1 Y b $x2 $y2 A] {
      set inst [odb::dbInst_create $block $master t_${end}$k]
      $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm $pin] connect $net
    }
    puts "t_net$k from ($x1, $y1) to ($x2, $y2) um"
    incr k
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 5 -allow_congestion
  for {set k 0} {$k < [llength $pairs]} {incr k} {
    array unset guides
    foreach guide [[$block findNet t_net$k] getGuides] {
      set rect [$guide getBox]
      lappend guides([[$guide getLayer] getName]) [format "%.2f,%.2f-%.2f,%.2f" \
        [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
    }
    puts "t_net$k:"
    foreach layer [lsort [array names guides]] {
      puts "  $layer [llength $guides($layer)]: [lrange $guides($layer) 0 6]"
    }
  }
}
