# Port-group slacks of a routed level in its own timing, one corner (sta, see view_budget_check.sh)
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source scripts/view_budget_common.tcl

session_start

# Inputs
set netlist [setting VIEW_BUDGET_NETLIST ""]
set spef [setting VIEW_BUDGET_SPEF ""]
set sdc [setting VIEW_BUDGET_SDC ""]
set spec [setting VIEW_BUDGET_SPEC ""]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set libraries [kit_libraries $level $corner]
lappend libraries $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "re_top"} {
  lappend libraries views/thermal_sensor_[string tolower $corner].lib [setting VIEW_BUDGET_LANE_VIEW ""]
}
set missing {}
foreach file [list $netlist $spef $sdc $spec {*}$libraries] {
  if {$file eq "" || ![file readable $file]} { lappend missing "'$file'" }
}
if {[llength $missing]} { finish "missing input: [join $missing {, }]" }
read_spec $spec
row input netlist $netlist
row input spef $spef
row input sdc $sdc

# The kit's ICG clock arcs hold a when condition, and OpenSTA then passes no rising edge where ENA
# or SE is held at 1, so that gated registers would go unclocked. The session reads copies of the
# sequential views without the condition on those arcs, as flat timing does.
set patched [file join $work liberty]
file mkdir $patched
suppress_msg 1212
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]] && [file extension $library] eq ".lib"} {
    set source [open $library]
    set text [read $source]
    close $source
    if {[regsub -all -line {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {\1} text]} {
      set library [file join $patched [file tail $library]]
      set sink [open $library w]
      puts -nonewline $sink $text
      close $sink
    }
  }
  read_liberty $library
}
check_time_unit

# Link and parasitics
if {[catch { read_verilog $netlist; link_design -no_black_boxes $level } linked] || !$linked} {
  finish "$level does not link ($linked)"
}
if {[catch { read_spef $spef } message]} { finish "$spef is not read: $message" }
set report [file join $work own_parasitics.txt]
report_parasitic_annotation -report_unannotated > $report
set source [open $report]
set unannotated {}
set section 0
while {[gets $source line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated} $line]} {
    set section 1
  } elseif {$section && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "" && $pin ne "NULL"} {
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
      }
      $connected finish
    }
    if {$loads} { lappend unannotated $name }
  }
}
close $source
if {[llength $unannotated]} {
  finish "[llength $unannotated] loaded drivers lack parasitics in $spef: [join [lrange $unannotated 0 9] {, }]"
}

# Constraints, read as sign-off reads them: after the parasitics and with the tree built, so that
# the port budgets count from the propagated mean clock arrival.
unset -nocomplain ::flow_scan ::timing_views
set ::clock_tree_built 1
sta::set_analysis_type_cmd on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {[catch { source $sdc } message]} { finish "$sdc: $message" }
cd $root
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} { set_propagated_clock $clock }
}

# Clocks, and the ports held by case analysis, for the view's session
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  set waveform [lmap edge [$clock waveform] { ps $edge }]
  row clock [get_name $clock] [ps [$clock period]] [join $waveform " "] [join $sources " "]
}
foreach port [get_ports *] {
  set value [sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]]
  if {$value in {0 1}} { row constant [get_full_name $port] $value }
}

# Reference arrivals: the register that at_mean_arrival chose for each clock, and the early and
# late arrival of the clock's rising edge there. OpenSTA adds the late one to a -max budget and
# the early one to a -min budget.
set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  dict lappend references $clock [get_full_name $::clock_arrival::chosen($key)]
}
if {![dict size $references]} { finish "$sdc chose no reference register (at_mean_arrival)" }
# Commands after at_mean_arrival leave the arrivals stale until the next search.
sta::worst_slack_cmd max
dict for {clock pins} $references {
  set pins [lsort -unique $pins]
  if {[llength $pins] != 1} {
    fail "$clock: the budgets count from [llength $pins] registers ([join $pins {, }])"
    continue
  }
  set pin [sta::find_pin [lindex $pins 0]]
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set arrival {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
      set time [expr {[$path arrival] - $edge_time}]
      if {![dict exists $arrival $side] || [tcl::mathfunc::$side $time [dict get $arrival $side]] == $time} {
        dict set arrival $side $time
      }
    }
    $paths finish
  }
  if {[dict size $arrival] != 2} {
    fail "$clock: no propagated rising arrival at [lindex $pins 0]"
    continue
  }
  row reference $clock [lindex $pins 0] [ps [dict get $arrival min]] [ps [dict get $arrival max]]
}

# The clock of each group's budget: the start clock of the paths from its inputs, the end clock of
# those to its outputs
set groups [port_groups]
set clocks [dict create]
dict for {group ways} $groups {
  dict for {way ports} $ways {
    if {![llength $ports]} continue
    set found {}
    if {$way eq "in"} {
      foreach end [find_timing_paths -from [get_ports $ports] -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_property $end startpoint_clock]
        if {$clock ne "" && $clock ne "NULL"} { lappend found [get_name $clock] }
      }
    } else {
      foreach end [find_timing_paths -to [get_ports $ports] -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_output_delay]} { lappend found [get_name [$end target_clk]] }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
      fail "$group $way: the budget counts from [expr {[llength $found] ? [join $found {, }] : {no clock}}]"
      continue
    }
    dict set clocks $group,$way [lindex $found 0]
    row budget_clock $group $way [lindex $found 0]
  }
}

# Full reports of the worst paths, for the reader of a failure
set paths_report [file join $work own_paths.txt]
close [open $paths_report w]
report_groups $groups $clocks
finish
