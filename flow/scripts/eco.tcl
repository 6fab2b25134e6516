# ECO stage on a routed level (make lane-eco / top-eco), run in the flow's environment.
# Reads 6_final.odb with the flow's final extraction (6_final.spef, for both corners), repairs the
# slew, capacitance, setup and hold misses that the routed wires show, legalises, destroys the
# wires of every net whose pins changed or moved, and routes those nets again. Writes
# 5_route.odb and 5_route.sdc, so that the flow's finish stage makes 6_final again from it; the
# routed database before the ECO is kept as 5_route_pre_eco.odb.
# ECO_STEPS (default "design setup hold") chooses the repairs; ECO_DRY=1 stops after the repairs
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

set steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "design setup hold"}]
set block [ord::get_db_block]

proc report_state {label} {
  utl::info FLW 961 "ECO $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -format end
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

report_state before
remove_fillers
global_route -start_incremental
set before [snapshot $block]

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
detailed_placement
check_placement
report_state "after repair (routed wires on unchanged nets, estimates on new ones)"
if {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY)} {
  utl::info FLW 963 "ECO_DRY: stopped before routing; nothing written."
  exit
}

file copy -force $results/5_route.odb $results/5_route_pre_eco.odb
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

global_route -end_incremental
global_connect
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(dbProcessNode)] && $::env(dbProcessNode) ne ""} {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
