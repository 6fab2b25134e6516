# Hold slack at FF at every lane input of the routed top, timed against the lane's fast view, in a
# fast-corner session of its own. Runs in the flow's environment (make run with the top's config;
# LANE_VIEWS names the views) with HOLD_ODB, HOLD_SPEF (the top's FF extraction) and HOLD_OUT.
# Used to compare the top's own timing at the lane inputs, with one view or another, against flat
# timing's at the same endpoints.
source [file join [file dirname [info script]] top_corner_session.tcl]
top_corner_session fast $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)

set out [open $::env(HOLD_OUT) w]
puts $out "# hold at FF against [lsearch -inline $::env(FAST_LIB_FILES) *re_lane_fast.lib]; pin, slack (ps)"
set count 0
foreach pin [get_pins -quiet u_lane*/*] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    continue
  }
  puts $out [format "%-28s %9.2f" [get_full_name $pin] [get_property [lindex $ends 0] slack]]
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 1022 "No lane input has a hold path."
}
utl::info FLW 1023 "$count lane inputs timed for hold at FF."
