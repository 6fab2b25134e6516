# ECO stage on a routed level (make lane-eco-stage / top-eco-stage), run in the flow's environment.
# Reads 6_final.odb with the flow's final extraction (6_final.spef, for both corners), repairs the
# slew, capacitance, setup and hold misses that the routed wires show, legalises, and destroys the
# wires of every net whose pins changed or moved and of the signal nets beside the moved cells
# (ECO_REROUTE = all: of every net). Writes 5_route_eco_in.odb for eco_route.tcl, which routes it
# in a session of its own and writes 5_route.odb and 5_route.sdc, so that the flow's finish stage
# makes 6_final again from it; the routed database before the ECO is kept as 5_route_pre_eco.odb.
# With nothing to repair it writes no database; with threshold-voltage swaps alone it writes
# 5_route.odb without routing. Every pass adds a row to reports/eco.rpt (ECO_REPORT_ONLY=1 adds
# only the row of the database as it stands, after the finish stage).
# ECO_STEPS (default "clock lanepins design setup hold"; "repeaters", "slewvt", "clockvt",
# "lanehold", "holdvt" and "setupvt" are the others)
# chooses the repairs; ECO_DRY=1 stops after the repairs and their report, and writes nothing.
# The nets that the repairs change are timed with wire-load models (EST-0027: no estimate beside
# the SPEF; an estimate read before it stops the repair with EST-0104), so the row after the repair
# is optimistic on those nets; the extracted row after the finish stage is the figure.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set results $::env(RESULTS_DIR)
set spef $results/6_final.spef
if {![file readable $spef]} {
  utl::error FLW 960 "ECO: $spef is missing."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "clock lanepins design setup hold"}]
set block [ord::get_db_block]
set table $::env(REPORTS_DIR)/eco.rpt

# Worst slack and total negative slack (ps) of the setup (max) or hold (min) paths, over all path
# groups and corners, from the paths themselves. The installed OpenSTA's incremental worst slack
# (sta::worst_slack_cmd, report_worst_slack) goes stale after swapMaster: on the final top, after
# the last round's slower-VT swaps, it read -2,089.9 ps where no path is under -100 ps and the worst
# reads +15.0 ps (runs/diagnostics_ninth_pass.txt, section 3).
proc path_figures {delay} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 1020 "ECO: no $delay path to report."
  }
  set tns 0.0
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  return [list $worst $tns]
}

proc report_state {label} {
  utl::info FLW 961 "ECO $label:"
  lassign [path_figures max] setup tns
  lassign [path_figures min] hold
  utl::info FLW 1021 [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps, setup TNS %.1f ps." $setup $hold $tns]
  report_check_types -max_slew -max_capacitance -violators -format end
}

# One row of the before-and-after table: worst setup and hold over both corners, setup TNS,
# slew and capacitance misses
proc table_row {table label} {
  if {[info exists ::env(ECO_TABLE_PREFIX)]} {
    set label "$::env(ECO_TABLE_PREFIX)$label"
  }
  if {![file exists $table]} {
    set out [open $table w]
    puts $out [format "%-44s %10s %10s %12s %6s %6s" pass "setup ps" "hold ps" "TNS ps" slew cap]
    close $out
  }
  lassign [path_figures max] setup tns
  lassign [path_figures min] hold
  set row [format "%-44s %10.1f %10.1f %12.1f %6d %6d" $label $setup $hold $tns \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set out [open $table a]
  puts $out $row
  close $out
  utl::info FLW 964 "ECO table: $row"
}

# Snapshot: every net's pins, every instance's master, place and orientation
proc snapshot {block} {
  set state [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# A timing property of a placed pin (slew_max, slack_min, ...); a pin that the timer does not know
# stops the stage
proc pin_value {iterm property} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 972 "ECO: no timing pin for [$iterm getName]."
  }
  return [get_property $pin $property]
}

# The signal inputs of every lane
proc lane_inputs {lane_master} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  return $inputs
}

# Worst transition at a lane input and the number of lane inputs over the limit
proc lane_input_slews {lane_master limit} {
  set worst 0.0
  set over 0
  foreach iterm [lane_inputs $lane_master] {
    set slew [pin_value $iterm slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  return [list $worst $over]
}
proc report_lane_inputs {} {
  if {![info exists ::env(ECO_LANE_PIN_SLEW_PS)]} {
    return
  }
  set master [expr {[info exists ::env(ECO_LANE_MASTER)] ? $::env(ECO_LANE_MASTER) : "re_lane"}]
  lassign [lane_input_slews $master $::env(ECO_LANE_PIN_SLEW_PS)] worst over
  utl::info FLW 989 [format "ECO: lane inputs: worst transition %.1f ps, %d over %s ps." \
    $worst $over $::env(ECO_LANE_PIN_SLEW_PS)]
}
if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  table_row $table "routed and extracted after the ECO"
  report_lane_inputs
  exit
}

# Clock pins: sign-off holds their slew at the typical corner, which the flow does not load. For
# the same load the kit's Liberty gives the slow corner 1.46 times the typical transition
# (BUFx12f, LVT), so ECO_CLOCK_SLEW_PS at the slow corner stands for the typical limit with a
# margin. The driver of a clock pin above it takes the next faster threshold voltage of the same
# footprint (R to L, L to SL): no cell moves and no wire changes.
# next_vt gives the next threshold voltage of the same footprint in either direction, or NULL.
proc next_vt {master_name direction} {
  if {$direction eq "faster"} {
    set order {_R _L _L _SL}
  } elseif {$direction eq "slower"} {
    set order {_SL _L _L _R}
  } else {
    utl::error FLW 1018 "ECO: next_vt takes faster or slower, not $direction."
  }
  foreach {from to} $order {
    if {[regsub "_ASAP7_75t${from}\$" $master_name "_ASAP7_75t$to" next]} {
      return [[ord::get_db] findMaster $next]
    }
  }
  return NULL
}
proc swap_clock_drivers {block limit_ps} {
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set slew [pin_value $iterm slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$driver ne "NULL" && $worst > $limit_ps} {
      dict set drivers [[$driver getInst] getName] [list [$driver getInst] [$net getName] $worst]
    }
  }
  set swapped 0
  dict for {name entry} $drivers {
    lassign $entry inst net worst
    set from [[$inst getMaster] getName]
    set to [next_vt $from faster]
    if {$to eq "NULL"} {
      utl::warn FLW 967 [format "ECO: clock net %s reaches %.1f ps at its pins; its driver %s (%s) has no faster threshold voltage." $net $worst $name $from]
      continue
    }
    $inst swapMaster $to
    incr swapped
    utl::info FLW 968 [format "ECO: clock net %s reaches %.1f ps at its pins: driver %s %s -> %s." $net $worst $name $from [$to getName]]
  }
  return $swapped
}

report_state before
table_row $table "routed and extracted, before the ECO"
report_lane_inputs
set swapped 0
if {"clock" in $steps} {
  if {![info exists ::env(ECO_CLOCK_SLEW_PS)]} {
    utl::error FLW 969 "ECO: the clock step needs ECO_CLOCK_SLEW_PS."
  }
  set swapped [swap_clock_drivers $block $::env(ECO_CLOCK_SLEW_PS)]
  utl::info FLW 970 "ECO: $swapped clock drivers on a faster threshold voltage."
}
# Clock pins in the last round: a clock net whose sink reads over ECO_CLOCK_VT_PS at the slow
# corner gets its driver on the next faster threshold voltage, with no split (a split moves cells).
# A long clock wire's slew reads almost the same at typical as at slow (the top's first round left
# u_tsens_if.enable_q at 63.4 ps at SS and 60.6 ps at TT in sign-off's extraction, against 60 ps
# at TT), so the last round takes a threshold near the typical limit; a cell-dominated slew reads
# 1.46 times the typical at slow and stays far under it.
if {"clockvt" in $steps} {
  if {![info exists ::env(ECO_CLOCK_VT_PS)]} {
    utl::error FLW 1003 "ECO: the clockvt step needs ECO_CLOCK_VT_PS."
  }
  set clock_vt [swap_clock_drivers $block $::env(ECO_CLOCK_VT_PS)]
  incr swapped $clock_vt
  utl::info FLW 1004 "ECO: $clock_vt clock drivers on a faster threshold voltage (a sink over $::env(ECO_CLOCK_VT_PS) ps at SS)."
}
# Slow signal nets at the end: a signal net whose slowest load reads over ECO_SLEW_VT_PS at the
# slow corner on the final extraction gets its driver on the fastest threshold voltage of the same
# footprint, and so does the driver of that driver's slowest input, whose edge the driver passes
# on. No cell moves and no wire changes, so the extraction stays exact. This is the step of the
# top's last ECO round (ECO_FINAL_STEPS): the repeaters and repair_design of the first round work
# on its extraction, and the routes of the round's reroute differ from it (the top's first round
# left u_stage2's stg_rd_data[50] at 320.5 ps against the limit of 320 ps, on a net that read
# under 240 ps before; runs/seventh_pass.rst).
proc fastest_vt {master} {
  set next [next_vt [$master getName] faster]
  while {$next ne "NULL"} {
    set master $next
    set next [next_vt [$master getName] faster]
  }
  return $master
}
proc swap_to_fastest {inst reason} {
  set from [$inst getMaster]
  set to [fastest_vt $from]
  if {$to eq $from} {
    return 0
  }
  $inst swapMaster $to
  utl::info FLW 999 "ECO: $reason: [$inst getName] [$from getName] -> [$to getName]."
  return 1
}
if {"slewvt" in $steps} {
  if {![info exists ::env(ECO_SLEW_VT_PS)]} {
    utl::error FLW 1000 "ECO: the slewvt step needs ECO_SLEW_VT_PS."
  }
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [pin_value $iterm slew_max])}]
      }
    }
    if {$worst > $::env(ECO_SLEW_VT_PS)} {
      lappend slow [list $net $driver $worst]
    }
  }
  set vt_swaps 0
  foreach entry $slow {
    lassign $entry net driver worst
    set inst [$driver getInst]
    set reason [format "%s reads %.1f ps" [$net getName] $worst]
    incr vt_swaps [swap_to_fastest $inst $reason]
    # the driver's slowest input, whose edge it passes on
    set input_worst 0.0
    set input_driver NULL
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set slew [pin_value $iterm slew_max]
      set first [[$iterm getNet] getFirstOutput]
      if {$slew > $input_worst && $first ne "NULL"} {
        set input_worst $slew
        set input_driver [$first getInst]
      }
    }
    if {$input_driver ne "NULL"} {
      incr vt_swaps [swap_to_fastest $input_driver "$reason, through [$inst getName]"]
    }
  }
  incr swapped $vt_swaps
  utl::info FLW 1002 "ECO: [llength $slow] signal nets over $::env(ECO_SLEW_VT_PS) ps; $vt_swaps drivers on a faster threshold voltage."
}
# Hold in the last round, by threshold voltage. An endpoint short of hold gets the flop that
# launches its worst hold path on the next slower threshold voltage (SL to L, L to R); the flop keeps
# its place and its wires, and one whose output reads under ECO_HOLD_VT_SETUP_PS of setup slack is
# left as it is and named. Two kinds of endpoint:
# - lanehold: a lane input under ECO_LANE_HOLD_PS against the lane's fast view. Release 1.0's views
#   carried no on-chip-variation derate, which took 10.4 to 13.2 ps of hold at the lane's inputs at
#   FF (runs/diagnostics_ninth_pass.txt), and the top kept a 15 ps margin there. The views now carry
#   the derates, and the top does not run this step.
# - holdvt: any endpoint under ECO_HOLD_VT_PS. The hold repair times the nets it changes with
#   wire-load models, and their route can leave a few picoseconds short (eighth pass, with the hold
#   repair ahead of the whole top's reroute: -4.9 ps at FF on u_tsens_if.capture_q[8]/SI).
if {"lanehold" in $steps || "holdvt" in $steps} {
  set needed ECO_HOLD_VT_SETUP_PS
  if {"lanehold" in $steps} {
    lappend needed ECO_LANE_HOLD_PS
  }
  if {"holdvt" in $steps} {
    lappend needed ECO_HOLD_VT_PS
  }
  foreach name $needed {
    if {![info exists ::env($name)]} {
      utl::error FLW 1006 "ECO: the lanehold and holdvt steps need $name."
    }
  }
  # endpoint name -> slack (ps)
  set short [dict create]
  if {"lanehold" in $steps} {
    set lane_master [expr {[info exists ::env(ECO_LANE_MASTER)] ? $::env(ECO_LANE_MASTER) : "re_lane"}]
    foreach iterm [lane_inputs $lane_master] {
      set slack [pin_value $iterm slack_min]
      if {$slack < $::env(ECO_LANE_HOLD_PS)} {
        dict set short [$iterm getName] $slack
      }
    }
  }
  if {"holdvt" in $steps} {
    foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_VT_PS) \
                        -group_path_count 10000 -endpoint_path_count 1] {
      dict set short [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
  }
  set launch [dict create]
  dict for {name slack} $short {
    set path_end [lindex [find_timing_paths -to [get_pins $name] -path_delay min -group_path_count 1] 0]
    if {$path_end eq ""} {
      utl::error FLW 1008 "ECO: no hold path to $name."
    }
    # the path starts at a flop's output: a cell, not a lane, with an input on a clock net; a port
    # is no flop
    set start_pin [get_property $path_end startpoint]
    if {[catch {sta::sta_to_db_pin $start_pin} iterm]} {
      utl::warn FLW 1019 [format "ECO: %s reads %.2f ps of hold; its start point %s has no database pin (%s), left as it is." \
        $name $slack [get_full_name $start_pin] $iterm]
      continue
    }
    set clocked 0
    if {$iterm ne "NULL" && $iterm ne "" && ![[[$iterm getInst] getMaster] isBlock]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
    }
    if {!$clocked} {
      utl::warn FLW 1009 [format "ECO: %s reads %.2f ps of hold; its path starts at no flop, left as it is." $name $slack]
      continue
    }
    dict lappend launch [[$iterm getInst] getName] [format "%s %.2f" $name $slack]
  }
  set hold_vt 0
  dict for {start endpoints} $launch {
    set inst [$block findInst $start]
    set from [[$inst getMaster] getName]
    set to [next_vt $from slower]
    set setup 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set setup [expr {min($setup, [pin_value $iterm slack_max])}]
      }
    }
    if {$to eq "NULL" || $setup < $::env(ECO_HOLD_VT_SETUP_PS)} {
      utl::warn FLW 1010 [format "ECO: %s launches endpoints short of hold (%s); left as %s (setup slack %.1f ps)." $start [join $endpoints ", "] $from $setup]
      continue
    }
    $inst swapMaster $to
    incr hold_vt
    utl::info FLW 1011 [format "ECO: %s -> %s, launching %s." $start [$to getName] [join $endpoints ", "]]
  }
  dict for {name slack} $short {
    utl::info FLW 1012 [format "ECO: %s: hold %.2f -> %.2f ps." $name $slack [get_property [get_pins $name] slack_min]]
  }
  incr swapped $hold_vt
  utl::info FLW 1013 "ECO: [dict size $short] endpoints short of hold; $hold_vt launching flops on a slower threshold voltage."
}
# Setup in the last round, by threshold voltage. An endpoint under ECO_SETUP_VT_PS of setup slack
# gets the combinational cells of its worst path on the next faster threshold voltage, one pass a
# path and at most three passes; a cell whose output reads under ECO_SETUP_VT_HOLD_PS of hold slack
# keeps its voltage. Flops and clock cells are left alone. The hold repair of the lane's ECO is
# routed with its neighbours, and the reroute cost one endpoint 7.4 ps of setup (-6.2 ps after it).
if {"setupvt" in $steps} {
  foreach name {ECO_SETUP_VT_PS ECO_SETUP_VT_HOLD_PS} {
    if {![info exists ::env($name)]} {
      utl::error FLW 1050 "ECO: the setupvt step needs $name."
    }
  }
  set setup_vt 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    # names first: a swap leaves the other path ends of the search stale
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_VT_PS) \
                        -group_path_count 1000 -endpoint_path_count 1] {
      lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
    if {[llength $endpoints] == 0} {
      break
    }
    set pass_swaps 0
    foreach endpoint $endpoints {
      set target [get_pins -quiet $endpoint]
      if {$target eq ""} {
        set target [get_ports $endpoint]
      }
      set path_end [lindex [find_timing_paths -to $target -path_delay max -group_path_count 1] 0]
      set slack [get_property $path_end slack]
      if {$slack >= $::env(ECO_SETUP_VT_PS)} {
        continue
      }
      foreach pin [[$path_end path] pins] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set to [next_vt [$master getName] faster]
        if {$to eq "NULL"} {
          continue
        }
        set hold [pin_value $iterm slack_min]
        if {$hold < $::env(ECO_SETUP_VT_HOLD_PS)} {
          continue
        }
        $inst swapMaster $to
        incr pass_swaps
        utl::info FLW 1051 [format "ECO: %s -> %s on the path to %s (setup %.2f ps, hold at its output %.2f ps)." \
          [$inst getName] [$to getName] $endpoint $slack $hold]
      }
    }
    incr setup_vt $pass_swaps
    if {$pass_swaps == 0} {
      break
    }
  }
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_VT_PS) \
                      -group_path_count 1000 -endpoint_path_count 1] {
    utl::warn FLW 1052 [format "ECO: %s still reads %.2f ps of setup." \
      [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  incr swapped $setup_vt
  utl::info FLW 1053 "ECO: $setup_vt cells on a faster threshold voltage for setup."
}

remove_fillers
global_route -start_incremental
set before [snapshot $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A clock net that drives sinks and reads over ECO_CLOCK_SPLIT_PS at a sink at the slow corner is
# split along its longer side: the driver is cloned, and each part's driver stands at its centre.
# On a long net the wire sets the slew, so the typical corner reads almost as much as the slow one
# (u_tsens_if.enable_q: 72.2 ps at SS in the flow's extraction, 68.9 ps at TT in sign-off's). The
# cut falls where the longer part is shortest (clock_split.tcl, cut span): a cut at the median put
# u_tsens_if.enable_q with five capture flops 98 um away, and it read 60.158 ps at TT after the
# split (seventh pass); with the span cut such a sink gets a driver of its own.
source [file join [file dirname [info script]] clock_split.tcl]
set ::eco_moved {}
set split 0
if {"clock" in $steps && [info exists ::env(ECO_CLOCK_SPLIT_PS)]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set worst [expr {max($worst, [pin_value $iterm slew_max])}]
      }
    }
    if {[llength $loads] < 2 || $worst <= $::env(ECO_CLOCK_SPLIT_PS)} {
      continue
    }
    lassign [clock_split_net $net $loads "_eco_split" span balanced] original first second
    lappend ::eco_moved [$original getName]
    utl::info FLW 973 [format "ECO: clock net %s reaches %.1f ps at a sink: split, %d and %d loads." \
      [$net getName] $worst $first $second]
    incr split
  }
  utl::info FLW 974 "ECO: $split clock nets split."
}

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The point 2 um outside a lane's edge nearest to one of its pins, in microns
proc lane_edge_point {iterm lane_box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found px py
  set gaps [list [expr {$px - [$lane_box xMin]}] w [expr {[$lane_box xMax] - $px}] e \
    [expr {$py - [$lane_box yMin]}] s [expr {[$lane_box yMax] - $py}] n]
  set side [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
  set step [expr {round(2.0 * $dbu)}]
  switch $side {
    w { set px [expr {[$lane_box xMin] - $step}] }
    e { set px [expr {[$lane_box xMax] + $step}] }
    s { set py [expr {[$lane_box yMin] - $step}] }
    n { set py [expr {[$lane_box yMax] + $step}] }
  }
  return [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] $side]
}
# Repeaters. repair_design spaces its repeaters by its own wire model, which the routed top does not
# bear out: in the top's third ECO round its BUFx2 repeaters stood 171 to 176 um apart on M2 and M3
# and read 400 to 487 ps at the next one's input once routed (runs/eco_top_seventh_pass.txt). A
# signal net whose slowest load reads over ECO_REPEATER_SLEW_PS at the slow corner (extraction),
# and whose loads lie together (within ECO_REPEATER_UM / 2 of their centre), gets a chain of
# ECO_REPEATER_CELL from its driver to its loads, one at least every ECO_REPEATER_UM along the
# straight line between them. A net that a lane drives gets its first repeater 2 um outside the
# lane's edge. A point inside a macro moves to the macro's nearest edge (2 um out from a lane,
# 5 um from the others); a point off the rows is dropped. Nets with spread loads are left to
# repair_design.
proc driver_point {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend drivers [list [$iterm getInst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend drivers [list NULL [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $bterm]
    }
  }
  return $drivers
}
# rows: a dict from the row's index (rows of one height from y = 0) to its x ranges
proc in_rows {x y rows} {
  set key [expr {int(floor($y / [dict get $rows height]))}]
  if {![dict exists $rows $key]} {
    return 0
  }
  foreach {x0 x1} [dict get $rows $key] {
    if {$x >= $x0 && $x <= $x1} {
      return 1
    }
  }
  return 0
}
proc in_box {x y boxes} {
  foreach entry $boxes {
    lassign $entry x0 y0 x1 y1 margin
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return $entry
    }
  }
  return {}
}
# The point itself when it lies on a row and off every macro (with its margin); else the nearest
# of the four points just outside the macro's edges that does; else nothing
proc legal_point {x y boxes rows} {
  set entry [in_box $x $y $boxes]
  if {$entry eq ""} {
    return [expr {[in_rows $x $y $rows] ? [list $x $y] : {}}]
  }
  lassign $entry x0 y0 x1 y1 margin
  set step [expr {$margin + 0.1}]
  set moves [list [expr {$x - $x0}] [list [expr {$x0 - $step}] $y] \
    [expr {$x1 - $x}] [list [expr {$x1 + $step}] $y] \
    [expr {$y - $y0}] [list $x [expr {$y0 - $step}]] \
    [expr {$y1 - $y}] [list $x [expr {$y1 + $step}]]]
  foreach {distance point} [lsort -stride 2 -real -index 0 $moves] {
    lassign $point px py
    if {[in_box $px $py $boxes] eq "" && [in_rows $px $py $rows]} {
      return $point
    }
  }
  return {}
}
set ::eco_repeaters 0
if {"repeaters" in $steps} {
  foreach name {ECO_REPEATER_SLEW_PS ECO_REPEATER_UM ECO_REPEATER_CELL ECO_REPEATER_CROSS_CELL} {
    if {![info exists ::env($name)]} {
      utl::error FLW 992 "ECO: the repeaters step needs $name."
    }
  }
  set limit $::env(ECO_REPEATER_SLEW_PS)
  set spacing $::env(ECO_REPEATER_UM)
  set cell $::env(ECO_REPEATER_CELL)
  set cross_cell $::env(ECO_REPEATER_CROSS_CELL)
  set cross_stretches 0
  set lane_master [expr {[info exists ::env(ECO_LANE_MASTER)] ? $::env(ECO_LANE_MASTER) : "re_lane"}]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
        [expr {[[$inst getMaster] getName] eq $lane_master ? 2.0 : 5.0}]]
    }
  }
  set height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set rows [dict create height $height]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {int(round([$box yMin] / double($dbu) / $height))}] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
  # Candidates first, all on the extraction, before any net changes
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set worst 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [pin_value $iterm slew_max])}]
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    }
    if {$worst > $limit && [llength $loads] > 0} {
      lappend candidates [list $net $worst $loads]
    }
  }
  set chained 0
  set spread 0
  foreach entry $candidates {
    lassign $entry net worst loads
    set drivers [driver_point $net]
    if {[llength $drivers] != 1} {
      utl::warn FLW 994 "ECO: [$net getName] reads [format %.1f $worst] ps and has [llength $drivers] drivers; left to repair_design."
      continue
    }
    lassign [lindex $drivers 0] driver_inst dx dy driver
    set xs [lsort -real [lmap load $loads {lindex $load 0}]]
    set ys [lsort -real [lmap load $loads {lindex $load 1}]]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $spacing / 2.0} {
      incr spread
      utl::info FLW 995 [format "ECO: %s reads %.1f ps; its %d loads are spread, left to repair_design." \
        [$net getName] $worst [llength $loads]]
      continue
    }
    set cx [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set cy [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    # A net that a lane drives starts its chain 2 um outside the lane's edge
    set first {}
    if {$driver_inst ne "NULL" && [[$driver_inst getMaster] getName] eq $lane_master} {
      lassign [lane_edge_point $driver [$driver_inst getBBox]] dx dy side
      set first [legal_point $dx $dy $boxes $rows]
    }
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    # Three ways from the driver to the loads: the straight line, and the two L-shaped routes.
    # Along each, every 2 um is a free spot (on a row, off every macro with its margin) or not;
    # from the driver, the next repeater takes the farthest free spot within ECO_REPEATER_UM, or
    # the first free spot beyond a stretch with none (a macro's crossing), until the loads lie
    # within ECO_REPEATER_UM. The way whose longest stretch between chain points is shortest is
    # taken.
    set best {}
    set best_ats {}
    set best_gap 1e9
    foreach way [list [list [list $dx $dy] [list $cx $cy]] \
                      [list [list $dx $dy] [list $cx $dy] [list $cx $cy]] \
                      [list [list $dx $dy] [list $dx $cy] [list $cx $cy]]] {
      # free spots: distance along the way, x, y
      set free {}
      set along 0.0
      foreach {a b} [concat {*}[lrange $way 0 end-1]] {c d} [concat {*}[lrange $way 1 end]] {
        set leg [expr {abs($c - $a) + abs($d - $b)}]
        for {set u 0.0} {$u < $leg} {set u [expr {$u + 2.0}]} {
          set t [expr {$u / $leg}]
          set px [expr {$a + $t * ($c - $a)}]
          set py [expr {$b + $t * ($d - $b)}]
          if {[in_box $px $py $boxes] eq "" && [in_rows $px $py $rows]} {
            lappend free [list [expr {$along + $u}] $px $py]
          }
        }
        set along [expr {$along + $leg}]
      }
      set placed [expr {$first eq "" ? {} : [list $first]}]
      set ats [expr {$first eq "" ? {} : [list 0.0]}]
      set last 0.0
      set gap 0.0
      while {$distance - $last > $spacing} {
        set next {}
        foreach spot $free {
          set at [lindex $spot 0]
          if {$at <= $last + 1.0} {
            continue
          }
          if {$at <= $last + $spacing || $next eq ""} {
            set next $spot
          }
          if {$at > $last + $spacing} {
            break
          }
        }
        if {$next eq ""} {
          break
        }
        set gap [expr {max($gap, [lindex $next 0] - $last)}]
        set last [lindex $next 0]
        lappend placed [lrange $next 1 2]
        lappend ats $last
      }
      # at least one repeater when the net is short but slow
      if {[llength $placed] == 0 && [llength $free] > 0} {
        set middle [lindex $free [expr {[llength $free] / 2}]]
        set last [lindex $middle 0]
        set gap $last
        lappend placed [lrange $middle 1 2]
        lappend ats $last
      }
      set gap [expr {max($gap, $distance - $last)}]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best $placed
        set best_ats $ats
      }
    }
    set placed $best
    # A stretch longer than ECO_REPEATER_UM crosses ground where no cell may stand (a macro with its
    # margin, the sensor column, a lane): the repeater in front of it is ECO_REPEATER_CROSS_CELL, and
    # where the net's own driver would drive it, a repeater of that cell goes first, at the driver
    # (legalised beside it). The fifteenth pass's top left five nets 116 to 136 um down the sensor
    # column on their BUFx2 and BUFx3 drivers, 330.7 to 342.5 ps at SS against 320 ps.
    set cells [lrepeat [llength $placed] $cell]
    set from 0.0
    set lead 0
    foreach to [concat $best_ats [list $distance]] index [lsearch -all [concat $best_ats [list $distance]] *] {
      if {$to - $from > $spacing} {
        incr cross_stretches
        if {$index == 0} {
          set lead 1
        } else {
          lset cells [expr {$index - 1}] $cross_cell
        }
      }
      set from $to
    }
    if {$lead} {
      set point [legal_point $dx $dy $boxes $rows]
      if {$point eq ""} {
        utl::warn FLW 1060 [format "ECO: %s crosses %.0f um from its driver, and no spot beside the driver takes a repeater." \
          [$net getName] [expr {[llength $best_ats] ? [lindex $best_ats 0] : $distance}]]
      } else {
        set placed [concat [list $point] $placed]
        set cells [concat [list $cross_cell] $cells]
      }
    }
    # insert_buffer -net puts the new buffer at the driver's end: the driver drives the new net, and
    # the loads stay on the named net. So the chain is inserted from the driver's end, each new
    # repeater between the last one and the loads.
    incr chained
    set net_name [$net getName]
    set loads_before [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    for {set i 0} {$i < [llength $placed]} {incr i} {
      set name "eco_rep_${chained}_$i"
      insert_buffer -buffer_cell [lindex $cells $i] -net $net_name -location [lindex $placed $i] \
        -buffer_name $name -net_name "${name}_net"
      incr ::eco_repeaters
    }
    # The chain as built: from the driver, one repeater a net, each at its point, then the loads
    set at [$driver getNet]
    foreach point $placed point_cell $cells {
      set next [lmap iterm [$at getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $next] != 1 || [[[lindex $next 0] getInst] getMaster] ne [[ord::get_db] findMaster $point_cell]} {
        utl::error FLW 998 "ECO: the chain on $net_name does not run from its driver through its repeaters."
      }
      set repeater [[lindex $next 0] getInst]
      lassign [$repeater getLocation] rx ry
      lassign $point px py
      if {abs($rx / double($dbu) - $px) + abs($ry / double($dbu) - $py) > 2.0} {
        utl::error FLW 998 "ECO: repeater [$repeater getName] of $net_name stands at [expr {$rx / double($dbu)}] [expr {$ry / double($dbu)}], not at its point $px $py."
      }
      set at [[$repeater findITerm Y] getNet]
    }
    set loads_after [llength [lmap iterm [$at getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads_after != $loads_before} {
      utl::error FLW 998 "ECO: the last repeater of $net_name drives $loads_after loads, not $loads_before."
    }
    utl::info FLW 996 [format "ECO: %s reads %.1f ps over %.0f um: %d repeaters, longest stretch %.0f um." \
      $net_name $worst $distance [llength $placed] $best_gap]
  }
  utl::info FLW 997 "ECO: $::eco_repeaters repeaters on $chained nets; $spread nets with spread loads left to repair_design."
  utl::info FLW 1061 "ECO: $cross_stretches stretches over $spacing um driven by $cross_cell."
}

# Lane pins. The lane's timing views are scalar arcs at an ideal input transition, and its own
# sign-off drove its inputs from a BUFx2; the top's hierarchical timing does not check the slew at a
# lane pin. A lane input whose transition at the slow corner exceeds ECO_LANE_PIN_SLEW_PS gets a
# buffer of its own just outside the lane's edge, driving that pin alone (fifth-pass top: up to
# 380 ps at u_lane2's scan_in, where the lane's first cell, a hold buffer, took 158 ps in flat
# timing against 99 ps at the view's ideal transition). repair_design leaves nets that a lane
# drives as they are (fifth-pass top: u_lane2/ldec_data[49] drove 250 um to u_merge and read
# 812 ps there); a lane output whose net reads over ECO_LANE_OUT_SLEW_PS at a load gets a buffer
# just outside the lane that drives the whole net, which repair_design then treats as any other.
proc lane_pin_buffer {iterm lane_box cell name loads} {
  lassign [lane_edge_point $iterm $lane_box] x y side
  set location [list $x $y]
  if {$loads eq ""} {
    insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -location $location \
      -buffer_name $name -net_name "${name}_net"
  } else {
    insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name $name -net_name "${name}_net"
  }
  return $side
}
if {"lanepins" in $steps && ![info exists ::env(ECO_LANE_PIN_SLEW_PS)]} {
  utl::info FLW 984 "ECO: no ECO_LANE_PIN_SLEW_PS; lane pins are left as they are."
} elseif {"lanepins" in $steps} {
  set cell [expr {[info exists ::env(ECO_LANE_PIN_BUFFER)] ? $::env(ECO_LANE_PIN_BUFFER) : "BUFx4f_ASAP7_75t_L"}]
  set lane_master [expr {[info exists ::env(ECO_LANE_MASTER)] ? $::env(ECO_LANE_MASTER) : "re_lane"}]
  set out_limit [expr {[info exists ::env(ECO_LANE_OUT_SLEW_PS)] ? $::env(ECO_LANE_OUT_SLEW_PS) : 1e9}]
  # Lane inputs left as they are (ECO_LANE_PIN_SKIP, patterns of the lane's pin names)
  set skip [expr {[info exists ::env(ECO_LANE_PIN_SKIP)] ? $::env(ECO_LANE_PIN_SKIP) : {}}]
  set inputs 0
  set outputs 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
      continue
    }
    set lane_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set skipped 0
        foreach pattern $skip {
          if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set skipped 1
          }
        }
        if {$skipped} {
          continue
        }
        set slew [pin_value $iterm slew_max]
        if {$slew <= $::env(ECO_LANE_PIN_SLEW_PS)} {
          continue
        }
        incr inputs
        set side [lane_pin_buffer $iterm $lane_box $cell "eco_lane_in_$inputs" [list [$iterm getName]]]
        utl::info FLW 986 [format "ECO: lane input %s at %.1f ps: %s placed %s of the lane." \
          [$iterm getName] $slew $cell $side]
      } elseif {[$iterm isOutputSignal]} {
        set slew 0.0
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set slew [expr {max($slew, [pin_value $load slew_max])}]
          }
        }
        if {$slew <= $out_limit} {
          continue
        }
        incr outputs
        set side [lane_pin_buffer $iterm $lane_box $cell "eco_lane_out_$outputs" {}]
        utl::info FLW 988 [format "ECO: lane output %s reads %.1f ps at a load: %s placed %s of the lane." \
          [$iterm getName] $slew $cell $side]
      }
    }
  }
  utl::info FLW 987 "ECO: $inputs lane inputs driven by a buffer of their own, $outputs lane outputs buffered."
}

if {"design" in $steps} {
  repair_design_helper
}
if {"setup" in $steps} {
  repair_timing_helper -setup -max_buffer_percent $::env(CTS_MAX_BUFFER_PERCENT)
}
# The hold repair alone may use the kit's delay cells (HB*), which the platform's *xp* pattern bars.
# Freed before repair_design, they served it as repeaters: the top's ECO rounds 1 and 2 drove long
# wires from 53 and 86 HB1xp67 cells, which read up to 903 ps of slew and 500 ps of delay.
if {"hold" in $steps} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing_helper -hold -max_buffer_percent $::env(CTS_MAX_BUFFER_PERCENT)
}
# Only new and resized cells move: the others are locked while the repair's cells are legalised,
# so that their nets keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && $name ni $::eco_moved
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
report_state "after repair (extraction on unchanged nets, wire-load models on changed ones)"
report_lane_inputs
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    dict incr added [[$inst getMaster] getName]
  }
}
utl::info FLW 991 "ECO: new cells by master: [join [lmap {master count} [lsort -stride 2 -index 0 $added] {string cat $master " " $count}] {, }]"
table_row $table "repaired, wire-load models on changed nets"
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  utl::info FLW 963 "ECO_DRY: stopped before routing; nothing written."
  exit
}

set after [snapshot $block]
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    lappend touched $net
  }
}

# Neighbours. A pin beside a new or moved cell can lose its access point on a net that the repair
# did not touch (DRT-1231 on u_stage3.stg_rd_data[28]/SI in the top's first ECO). Every signal net
# of a cell within ECO_NEIGHBOUR_UM across and one row above or below such a cell loses its wires
# too, so that the router finds those pins' access again. Clock nets keep their wires; a clock pin
# that still loses its access is named by the router and handled by eco_route.tcl.
set reach [expr {[info exists ::env(ECO_NEIGHBOUR_UM)] ? $::env(ECO_NEIGHBOUR_UM) : 1.0}]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {round($reach * $dbu)}]
set bin [expr {round(5.0 * $dbu)}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins "$bx,$by" $inst
    }
  }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || $name in $::eco_moved
      || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set moved_loc [dict create]
foreach {net_name pins} $before {
  foreach pin $pins {
    dict set moved_loc [lindex $pin 0] [lrange $pin 3 4]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $moved_loc $name] && [dict get $moved_loc $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
set neighbour_nets [dict create]
set is_touched [dict create]
foreach net $touched {
  dict set is_touched [$net getName] 1
}
foreach inst [lsort -unique $changed] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach_x}]
  set x1 [expr {[$box xMax] + $reach_x}]
  set y0 [expr {[$box yMin] - $row_height}]
  set y1 [expr {[$box yMax] + $row_height}]
  set seen {}
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach other [dict get $bins "$bx,$by"] {
        set obox [$other getBBox]
        if {[$obox xMax] <= $x0 || [$obox xMin] >= $x1 || [$obox yMax] <= $y0 || [$obox yMin] >= $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
          }
          if {![dict exists $is_touched [$net getName]]} {
            dict set neighbour_nets [$net getName] $net
          }
        }
      }
    }
  }
}
foreach net [concat $touched [dict values $neighbour_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 962 [format "ECO: %d nets to route again (%d changed, %d beside %d new or moved cells)." \
  [expr {[llength $touched] + [dict size $neighbour_nets]}] [llength $touched] \
  [dict size $neighbour_nets] [llength [lsort -unique $changed]]]
set touched [expr {[llength $touched] + [dict size $neighbour_nets]}]

# ECO_REROUTE = all: every signal and clock net loses its wires and the router starts from the
# guides (the changed nets' guides are new, the others' are the flow's). On the fifth-pass top the
# router stopped with DRT-1231 at the start of its third iteration in every incremental attempt,
# on u_stage3.stg_rd_data[28]/SI, a pin with no new or moved cell within 6 um in its row. The router raises
# it when none of a pin's access points lies in the worker's box (FlexDRWorker::initNet_term_helper);
# a likely cause, not proven, is that the ECO session computes access points again and old wires
# end on points that are no longer among them. The flow's own route, with no old wire, met none.
if {$touched > 0 && [info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
  set all 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr all
    }
  }
  utl::info FLW 990 "ECO: ECO_REROUTE all: the wires of all $all routed nets go; the router starts from the guides."
}
file copy -force $results/5_route.odb $results/5_route_pre_eco.odb
if {$touched == 0} {
  if {$swapped == 0} {
    file delete $results/5_route_pre_eco.odb
    utl::info FLW 965 "ECO: nothing repaired; the routed database stands."
    exit
  }
  # Threshold-voltage swaps alone: the wires stand as routed.
  if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement
  orfs_write_db $results/5_route.odb
  orfs_write_sdc $results/5_route.sdc
  utl::info FLW 971 "ECO: only threshold-voltage swaps; written without routing."
  exit
}

global_route -end_incremental
global_connect
# The router runs in sessions of its own (eco_route.tcl), from this database: a detailed_route
# that stopped on an error leaves its shapes behind in the session, and a second one there began
# with the first one's violations added (2,735, then 3,404 and 4,074 in the top's first ECO).
orfs_write_db $results/5_route_eco_in.odb
orfs_write_sdc $results/5_route_eco_in.sdc
utl::info FLW 976 "ECO: repaired database written for routing (5_route_eco_in.odb)."
