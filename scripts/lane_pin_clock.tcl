# Clock arrival and transition at each lane's clock pin of the routed top, one corner a session.
# Runs in the flow's environment (make run) with CLOCK_ODB, CLOCK_SPEF and CLOCK_CORNER (slow or fast).
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] top_corner_session.tcl]
top_corner_session $corner $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
# A block's pin has no arrival of its own in OpenSTA, so the arrival is read at the tap buffer's
# output, 3 um away; the transition is the pin's.
# The lanes' views are timed from the edge that VIEW_CLOCK_EDGE gives (LANE_VIEW_CLOCK_EDGE of the
# Makefile), printed beside the pin's.
set view_edge [dict get [dict create {*}[string map {: " "} $::env(VIEW_CLOCK_EDGE)]] $corner]
puts [format "%-8s %-6s %12s %10s %10s %10s  %s" lane corner "arrival ps" "rise ps" "fall ps" "view ps" driver]
foreach object [get_pins u_lane*/clk] {
  set pin [get_full_name $object]
  set iterm [[[[ord::get_db_block] findITerm $pin] getNet] getFirstOutput]
  set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts [format "%-8s %-6s %12.1f %10.1f %10.1f %10.1f  %s" [lindex [split $pin /] 0] [dict get {slow SS fast FF} $corner] \
    [get_property $driver arrival_max_rise] [get_property $object slew_max_rise] [get_property $object slew_max_fall] \
    $view_edge [get_full_name $driver]]
}
