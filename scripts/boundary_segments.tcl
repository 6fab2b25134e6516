# Top's share of each lane boundary path against the 700 ps budget of doc/partitions.rst, at the
# slow corner. Runs in the top's flow environment (make run) with SEGMENT_ODB (a top database after
# the tree or later) and, for a routed top, SEGMENT_SPEF; otherwise global-route or placement
# estimates. Diagnostic: prints a table and judges nothing.
source [file join [file dirname [info script]] top_corner_session.tcl]
top_corner_session slow $::env(SEGMENT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SEGMENT_SPEF)] && $::env(SEGMENT_SPEF) ne ""} {
  read_spef $::env(SEGMENT_SPEF)
  set parasitics "extracted"
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  set parasitics "global-route estimates"
}

# The lane's own insertion: the middle of its slow view's clock tree paths
proc lane_insertion {} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match *re_lane_slow.lib $file]} {
      continue
    }
    set source [open $file]
    set text [read $source]
    close $source
    set pattern {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
    if {![regexp [format $pattern min] $text -> low] || ![regexp [format $pattern max] $text -> high]} {
      puts "MISS $file has no clock tree paths"
      exit 1
    }
    return [expr {($low + $high) / 2.0}]
  }
  puts "MISS no slow view of re_lane among the libraries"
  exit 1
}

set period 1111.0
set uncertainty 35.0
set insertion [lane_insertion]
puts "parasitics: $parasitics; lane insertion (view, middle): [format %.1f $insertion] ps"
puts [format "%-8s %-6s %-22s %9s %9s %9s" lane dir "worst pin" "top (ps)" "lane (ps)" "slack"]
set lanes [lsort [lmap cell [get_cells -filter "ref_name == re_lane" *] {get_full_name $cell}]]
foreach lane $lanes {
  set reference [expr {[get_property [get_pins $lane/clk] arrival_max_rise] + $insertion}]
  set worst_in {}
  set worst_out {}
  foreach pin [get_pins $lane/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk" || [string match scan_* $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set top [expr {$arrival - $reference}]
      if {$worst_in eq {} || $top > [lindex $worst_in 1]} {
        set worst_in [list $name $top [get_property $pin slack_max]]
      }
    } else {
      set paths [find_timing_paths -from $pin -path_delay max]
      if {[llength $paths] == 0} {
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set own [expr {$arrival - $reference}]
      set top [expr {$period - $uncertainty - $slack - $own}]
      if {$worst_out eq {} || $top > [lindex $worst_out 1]} {
        set worst_out [list $name $top $slack $own]
      }
    }
  }
  lassign $worst_in name top slack
  puts [format "%-8s %-6s %-22s %9.1f %9s %9.1f" $lane in $name $top - $slack]
  lassign $worst_out name top slack own
  puts [format "%-8s %-6s %-22s %9.1f %9.1f %9.1f" $lane out $name $top $own $slack]
}
