# What the on-chip-variation derates add to each input's check arc in a partition's timing view.
# write_timing_model leaves set_timing_derate out of the view, so a view's setup and hold arcs at an
# input carry no derate, where flat timing derates the partition's own clock and data paths. This
# script times each input's worst path twice in one corner's session, as write_views.tcl reads it
# (same database, parasitics and SDC): with the SDC's derates and with none. The difference of the
# two slacks is what the view's arc would need added to match flat timing at that input.
# Environment as for write_views.tcl: VIEW_CORNER, VIEW_SOURCE, VIEW_SPEF, VIEW_SDC; DELTA_CHECK is
# hold (min paths) or setup (max paths); DELTA_OUT names the table written.
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_SOURCE)
set ::timing_views 1
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
read_sdc $::env(VIEW_SDC)
if {![info exists ::env(VIEW_SPEF)] || $::env(VIEW_SPEF) eq ""} {
  utl::error FLW 1014 "view_derate_delta.tcl needs the routed partition's parasitics (VIEW_SPEF)."
}
read_spef $::env(VIEW_SPEF)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The view's arcs count from the clock pin; the SDC's input delays count from a register's clock pin
# (at_mean_arrival), whose arrival the derates would change too. Each input is launched here at the
# clock's ideal edge instead, so the difference holds only the partition's capture clock path and
# its data path, as the view's arcs do. Times in the SDC's unit (ps).
set data_inputs {}
foreach port [get_ports -quiet [all_inputs]] {
  if {![llength [get_clocks -quiet [get_full_name $port]]]} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock [get_clocks clk] $data_inputs

set check $::env(DELTA_CHECK)
if {$check eq "hold"} {
  set delay min
} elseif {$check eq "setup"} {
  set delay max
} else {
  utl::error FLW 1015 "DELTA_CHECK must be hold or setup, not $check."
}

# Worst slack of the paths from each data input; an input with no timed path is reported as such.
proc input_slacks {delay} {
  set slacks [dict create]
  foreach port [get_ports -quiet [all_inputs]] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} {
      continue
    }
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      dict set slacks $name ""
      continue
    }
    dict set slacks $name [get_property [lindex $ends 0] slack]
  }
  return $slacks
}

set with [input_slacks $delay]
unset_timing_derate
set without [input_slacks $delay]

set out [open $::env(DELTA_OUT) w]
puts $out [format "# %s at %s, paths from each input of %s: slack with the SDC's derates, with none, and the difference (ps)" \
  $check $corner $::env(DESIGN_NAME)]
puts $out [format "%-24s %10s %10s %8s" input derated plain delta]
set untimed 0
set deltas {}
foreach name [lsort -dictionary [dict keys $with]] {
  set a [dict get $with $name]
  set b [dict get $without $name]
  if {$a eq "" || $b eq ""} {
    puts $out [format "%-24s %10s %10s %8s" $name - - untimed]
    incr untimed
    continue
  }
  set delta [expr {$b - $a}]
  lappend deltas $delta
  puts $out [format "%-24s %10.2f %10.2f %8.2f" $name $a $b $delta]
}
if {[llength $deltas] == 0} {
  close $out
  utl::error FLW 1016 "No input of $::env(DESIGN_NAME) has a timed $check path."
}
set deltas [lsort -real $deltas]
puts $out [format "# %d inputs timed, %d untimed; difference from %.2f to %.2f ps" \
  [llength $deltas] $untimed [lindex $deltas 0] [lindex $deltas end]]
close $out
utl::info FLW 1017 "[llength $deltas] inputs: the derates take [format %.2f [lindex $deltas 0]] to [format %.2f [lindex $deltas end]] ps of $check slack."
