# Routing of the ECO stage (make lane-eco-stage / top-eco-stage), one attempt a session.
# Reads 5_route_eco_in.odb, which eco.tcl wrote with the wires of the changed nets and their
# neighbours destroyed, and runs the detailed router with the flow's own arguments.
# - The router can stop with DRT-1231 on a pin that lost its access point on a net that the
#   ECO did not touch. The pins come from this attempt's log; their nets are added to
#   ECO_ACCESS_NETS (a file, one net a line), the session exits with status 3, and the next
#   attempt starts afresh from 5_route_eco_in.odb with those nets' wires destroyed as well.
# - A route that ends with violations is not written: the routed database before the ECO stands.
# - Otherwise fillers and supplies are restored and 5_route.odb and 5_route.sdc are written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_eco_in.odb 5_route_eco_in.sdc
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set access_file $::env(ECO_ACCESS_NETS)

set nets {}
if {[file readable $access_file]} {
  set source [open $access_file]
  set nets [lsort -unique [split [string trim [read $source]] "\n"]]
  close $source
}
set destroyed 0
foreach name $nets {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 977 "ECO route: net $name of $access_file is not in the database."
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 978 "ECO route: $destroyed nets named by earlier attempts lose their wires."

set_propagated_clock [all_clocks]
set report_file $::env(REPORTS_DIR)/5_route_eco_drc.rpt
file delete -force $report_file
set route_args [list -output_drc $report_file -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                          VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
utl::info FLW 979 "ECO route: detailed_route $route_args"
if {[catch {detailed_route {*}$route_args} failure]} {
  set log_file [file join $::env(LOG_DIR) "$::env(RUN_LOG_NAME_STEM).log"]
  if {![string match *DRT-1231* $failure] || ![file readable $log_file]} {
    error $failure
  }
  set source [open $log_file]
  set text [read $source]
  close $source
  set found {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 980 "ECO route: DRT-1231 names $pin, which has no net in the database."
    }
    lappend found [[$iterm getNet] getName]
  }
  set found [lsort -unique $found]
  set new {}
  foreach name $found {
    if {$name ni $nets} {
      lappend new $name
    }
  }
  if {[llength $new] == 0} {
    utl::error FLW 981 "ECO route: DRT-1231 again on nets whose wires were destroyed ([join $found {, }])."
  }
  set out [open $access_file a]
  foreach name $new {
    puts $out $name
  }
  close $out
  utl::warn FLW 966 "ECO route: DRT-1231 on [llength $new] nets ([join $new {, }]); the next attempt destroys their wires too."
  exit 3
}

# A route that ends with violations is not written (the top's ECO ended once with 1,338 spacing
# markers after 64 iterations).
if {![file readable $report_file]} {
  utl::error FLW 982 "ECO route: the router wrote no report ($report_file)."
}
set source [open $report_file]
set markers [regexp -all {violation type:} [read $source]]
close $source
if {$markers > 0} {
  utl::error FLW 975 "ECO route: the router left $markers violations ($report_file); nothing written."
}
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
utl::info FLW 983 "ECO route: routed without violations; 5_route.odb written."
