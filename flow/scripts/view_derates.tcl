# Derate table of a timing view, sourced by write_views.tcl after write_timing_model
# write_timing_model sets the SDC's derates aside, so every arc it writes is that of an underated
# path. Each arc's paths are timed here as the model writer times them (inputs launched at a clock
# edge of their own, outputs without load or budget), once with the derates and once without, and
# fold_view_derates.py moves the arc by the difference. Check arcs take the whole difference, and
# become tables over the input's edge (VIEW_EDGE_TABLE).
# Delay arcs take it less the uniform cell derate, which the instance gets in the parent's own
# timing like any cell. Writes VIEW_FOLD_TABLE and VIEW_EDGE_TABLE; times in ps.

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

proc timed_arcs {data_inputs {outputs 1}} {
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
  foreach port [expr {$outputs ? [all_outputs] : {}}] {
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

# Input edges. The model writer times every input from an ideal edge, but the first cell inside the
# block, and a flop's own setup and hold, are slower at a real edge (a lane input 245 ps slow at
# the top took 85 ps of setup at SS that the scalar arc did not show). Each check arc is therefore
# timed with the derates at every edge of VIEW_INPUT_SLEWS (ps) as well, and the fold makes it a
# table over the constrained pin's transition.
set input_slews [expr {[info exists ::env(VIEW_INPUT_SLEWS)] ? $::env(VIEW_INPUT_SLEWS) : ""}]
if {[llength $input_slews] < 2} {
  utl::error FLW 1042 "VIEW_INPUT_SLEWS ($input_slews) must give at least two input edges."
}
set previous_slew 0
foreach slew $input_slews {
  if {![string is double -strict $slew] || $slew <= $previous_slew} {
    utl::error FLW 1043 "VIEW_INPUT_SLEWS ($input_slews) must rise from above 0 ps."
  }
  set previous_slew $slew
}
set derated_at [dict create]
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  dict set derated_at $slew [timed_arcs $data_inputs 0]
}
set_input_transition 0 $data_inputs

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

# Input edge table: each check arc's shift from its underated value at the ideal edge, at each edge
set edges [open $::env(VIEW_EDGE_TABLE) w]
puts $edges "# Input edge table of $::env(DESIGN_NAME) at the $corner corner, written by flow/scripts/view_derates.tcl"
puts $edges "# slews $input_slews"
puts $edges [format "# %-6s %-26s %-10s %-8s %-5s %s" kind pin clock edge data "shift at each slew"]
set edge_rows 0
foreach key [lsort [dict keys $plain]] {
  lassign $key kind pin_name clock edge rf
  if {$kind ni {setup hold}} {
    continue
  }
  set shifts {}
  foreach slew $input_slews {
    if {![dict exists [dict get $derated_at $slew] $key]} {
      utl::error FLW 1044 "$pin_name: the $kind path to $clock ($rf) is not timed at a $slew ps edge."
    }
    lappend shifts [format %.3f [expr {[dict get $plain $key] - [dict get [dict get $derated_at $slew] $key]}]]
  }
  puts $edges [format "  %-6s %-26s %-10s %-8s %-5s %s" $kind $pin_name $clock $edge $rf [join $shifts " "]]
  incr edge_rows
}
close $edges
utl::info FLW 1045 "Input edge table of $corner: $edge_rows check arcs at [llength $input_slews] edges ($input_slews ps)."
