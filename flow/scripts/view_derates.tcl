# Derate table of a timing view, sourced by write_views.tcl after write_timing_model
# write_timing_model sets the SDC's derates aside, so every arc it writes is that of an underated
# path. Each arc's paths are timed here as the model writer times them (inputs launched at a clock
# edge of their own, outputs without load or budget), once with the derates and once without, and
# fold_view_derates.py moves the arc by the difference. Check arcs take the whole difference.
# Delay arcs take it less the uniform cell derate, which the instance gets in the parent's own
# timing like any cell. Writes VIEW_FOLD_TABLE; times in ps.

# Uniform cell derate of the constraints, which the parent applies to the instance
set derate_file [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints re_derate.tcl]
set source [open $derate_file]
set derate_text [read $source]
close $source
foreach side {early late} {
  set found [regexp -all -line -inline "^set_timing_derate -$side (\[0-9.\]+) -cell_delay\\s*$" $derate_text]
  if {[llength $found] != 2} {
    utl::error FLW 1030 "$derate_file must set one uniform -$side -cell_delay derate, not [expr {[llength $found] / 2}]."
  }
  set instance_derate($side) [lindex $found 1]
}

set data_inputs {}
set clock_sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_sources [get_full_name $pin]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_sources} {
    lappend data_inputs $port
  }
}

# Inputs launch from a clock of their own, as from the model writer's unclocked arrival. Its
# period is the longest, so that each capture clock's next edge sets the setup relation, and its
# input delays lie far outside the constraints' own, so that its paths are the worst at every
# endpoint (the constraints' input delays stay: removing one with a reference pin crashes OpenSTA).
set longest 0
foreach clock [all_clocks] {
  set longest [expr {max($longest, [get_property $clock period])}]
}
set outside [expr {10 * $longest}]
create_clock -name view_launch -period $longest
set_input_delay -max $outside -clock view_launch -add_delay $data_inputs
set_input_delay -min -$outside -clock view_launch -add_delay $data_inputs
set_load 0 [all_outputs]
unset_output_delay [all_outputs]

# A view's arcs name the clock's port
proc clock_pin {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

proc timed_arcs {data_inputs} {
  set rows [dict create]
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
          continue
        }
        if {[get_name [get_property $end startpoint_clock]] ne "view_launch"} {
          utl::error FLW 1034 "$name: the worst $rf path starts from the constraints' input delay, not from view_launch."
        }
        set kind [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key [list $kind $name [clock_pin [get_property $end endpoint_clock]] $edge $rf]
        set slack [get_property $end slack]
        if {![dict exists $rows $key] || $slack < [dict get $rows $key]} {
          dict set rows $key $slack
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to $port -unconstrained -path_delay min_max \
                     -group_path_count 50 -endpoint_path_count 50] {
        set clock [get_property $end startpoint_clock]
        if {$clock eq "NULL" || $clock eq "" || [get_name $clock] eq "view_launch"} {
          continue
        }
        set delay [$end min_max]
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set key [list $delay $name [clock_pin $clock] rising $rf]
        if {![dict exists $rows $key]
            || ($delay eq "max" && $arrival > [dict get $rows $key])
            || ($delay eq "min" && $arrival < [dict get $rows $key])} {
          dict set rows $key $arrival
        }
      }
    }
  }
  return $rows
}

set derated [timed_arcs $data_inputs]
unset_timing_derate
set plain [timed_arcs $data_inputs]

# One row an arc: check arcs move by the slack that the derates take; a delay arc of the slow and
# typical views moves to the late arrival, and of the fast view to the early one, each divided by
# the instance's derate.
if {$corner eq "fast"} {
  set delay_side min
  set divisor $instance_derate(early)
} else {
  set delay_side max
  set divisor $instance_derate(late)
}
set table [open $::env(VIEW_FOLD_TABLE) w]
puts $table "# Derate table of $::env(DESIGN_NAME) at the $corner corner, written by flow/scripts/view_derates.tcl"
puts $table "# instance derate early $instance_derate(early) late $instance_derate(late); delay arcs from the $delay_side arrival"
puts $table [format "# %-6s %-26s %-10s %-8s %-5s %10s %10s %9s" kind pin clock edge data derated plain shift]
set rows 0
foreach key [lsort [dict keys $plain]] {
  lassign $key kind pin_name clock edge rf
  if {$kind in {setup hold}} {
    if {![dict exists $derated $key]} {
      utl::error FLW 1031 "$pin_name: the $kind path to $clock ($rf) is timed without derates only."
    }
    set with [dict get $derated $key]
    set without [dict get $plain $key]
    set shift [expr {$without - $with}]
  } elseif {$kind eq $delay_side} {
    set max_key [lreplace $key 0 0 max]
    if {![dict exists $derated $key] || ![dict exists $plain $max_key]} {
      utl::error FLW 1032 "$pin_name: the arrival from $clock ($rf) is missing in one of the two timings."
    }
    set with [dict get $derated $key]
    set without [dict get $plain $max_key]
    set shift [expr {$with / $divisor - $without}]
    set kind delay
  } else {
    continue
  }
  puts $table [format "  %-6s %-26s %-10s %-8s %-5s %10.3f %10.3f %9.3f" $kind $pin_name $clock $edge $rf $with $without $shift]
  incr rows
}
close $table
utl::info FLW 1033 "Derate table of $corner: $rows arcs ([dict size $plain] timed without derates)."
