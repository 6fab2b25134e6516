# ECO stage on a routed level (make lane-eco / top-eco), run in the flow's environment.
# Reads 6_final.odb with the flow's final extraction (6_final.spef, for both corners), repairs the
# slew, capacitance, setup and hold misses that the routed wires show, legalises, destroys the
# wires of every net whose pins changed or moved, and routes those nets again. Writes
# 5_route.odb and 5_route.sdc, so that the flow's finish stage makes 6_final again from it; the
# routed database before the ECO is kept as 5_route_pre_eco.odb. With nothing to repair it writes
# no database. Every pass adds a row to reports/eco.rpt (ECO_REPORT_ONLY=1 adds only the row of
# the database as it stands, after the finish stage).
# ECO_STEPS (default "clock design setup hold") chooses the repairs; ECO_DRY=1 stops after the repairs
# and their report, and writes nothing.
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

set steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "clock design setup hold"}]
set block [ord::get_db_block]
set table $::env(REPORTS_DIR)/eco.rpt

proc report_state {label} {
  utl::info FLW 961 "ECO $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -format end
}

# One row of the before-and-after table: worst setup and hold over both corners, setup TNS,
# slew and capacitance misses
proc table_row {table label} {
  if {![file exists $table]} {
    set out [open $table w]
    puts $out [format "%-44s %10s %10s %12s %6s %6s" pass "setup ps" "hold ps" "TNS ps" slew cap]
    close $out
  }
  set row [format "%-44s %10.1f %10.1f %12.1f %6d %6d" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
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

if {[info exists ::env(ECO_REPORT_ONLY)] && $::env(ECO_REPORT_ONLY)} {
  table_row $table "routed and extracted after the ECO"
  exit
}

# Clock pins: sign-off holds their slew at the typical corner, which the flow does not load. For
# the same load the kit's Liberty gives the slow corner 1.46 times the typical transition
# (BUFx12f, LVT), so ECO_CLOCK_SLEW_PS at the slow corner stands for the typical limit with a
# margin. The driver of a clock pin above it takes the next faster threshold voltage of the same
# footprint (R to L, L to SL): no cell moves and no wire changes.
proc faster_vt {master_name} {
  foreach {from to} {_R _L _L _SL} {
    if {[regsub "_ASAP7_75t${from}\$" $master_name "_ASAP7_75t$to" faster]} {
      return [[ord::get_db] findMaster $faster]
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
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "" || $pin eq "NULL"} {
          utl::error FLW 972 "ECO: no timing pin for [$iterm getName]."
        }
        set slew [get_property $pin slew_max]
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
    set to [faster_vt $from]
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
set swapped 0
if {"clock" in $steps} {
  if {![info exists ::env(ECO_CLOCK_SLEW_PS)]} {
    utl::error FLW 969 "ECO: the clock step needs ECO_CLOCK_SLEW_PS."
  }
  set swapped [swap_clock_drivers $block $::env(ECO_CLOCK_SLEW_PS)]
  utl::info FLW 970 "ECO: $swapped clock drivers on a faster threshold voltage."
}
remove_fillers
global_route -start_incremental
set before [snapshot $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A clock net that drives sinks and reads over ECO_CLOCK_SPLIT_PS at a sink at the slow corner is
# split along its longer side: the driver is cloned, and each half's driver stands at its centre.
# On a long net the wire sets the slew, so the typical corner reads almost as much as the slow one
# (u_tsens_if.enable_q: 72.2 ps at SS in the flow's extraction, 68.9 ps at TT in sign-off's).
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
        set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
      }
    }
    if {[llength $loads] < 2 || $worst <= $::env(ECO_CLOCK_SPLIT_PS)} {
      continue
    }
    lassign [clock_split_net $net $loads "_eco_split"] original first second
    lappend ::eco_moved [$original getName]
    utl::info FLW 973 [format "ECO: clock net %s reaches %.1f ps at a sink: split, %d and %d loads." \
      [$net getName] $worst $first $second]
    incr split
  }
  utl::info FLW 974 "ECO: $split clock nets split."
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

if {"design" in $steps} {
  repair_design_helper
}
if {"setup" in $steps} {
  repair_timing_helper -setup -max_buffer_percent $::env(CTS_MAX_BUFFER_PERCENT)
}
if {"hold" in $steps} {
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
report_state "after repair (routed wires on unchanged nets, estimates on new ones)"
table_row $table "repaired, estimates on the touched nets"
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  utl::info FLW 963 "ECO_DRY: stopped before routing; nothing written."
  exit
}

set after [snapshot $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 962 "ECO: $touched nets to route again."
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
file delete -force $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(dbProcessNode)] && $::env(dbProcessNode) ne ""} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
# The router can stop with DRT-1231 on a pin beside a new cell that lost its access point, on a
# net that the ECO did not touch. Those nets lose their wires too and the router runs again, at
# most three times; the pins come from this run's log, where the router names them.
set log_file [file join $::env(LOG_DIR) "$::env(RUN_LOG_NAME_STEM).log"]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} failure]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $failure] || ![file readable $log_file]} {
    error $failure
  }
  set source [open $log_file]
  set text [read $source]
  close $source
  set nets {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  if {[dict size $nets] == 0} {
    error $failure
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::warn FLW 966 "ECO: DRT-1231 on [dict size $nets] nets ([join [dict keys $nets] {, }]); their wires go and the router runs again."
}
# A route that ends with violations is not written: the routed database before the ECO stands.
# (The top's ECO ended once with 1,338 spacing markers after 64 iterations.)
set markers 0
set report_file $::env(REPORTS_DIR)/5_route_eco_drc.rpt
if {[file readable $report_file]} {
  set source [open $report_file]
  set markers [regexp -all {violation type:} [read $source]]
  close $source
}
if {$markers > 0} {
  utl::error FLW 975 "ECO: the router left $markers violations ($report_file); nothing written."
}
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
