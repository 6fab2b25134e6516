# Clock insertion delay and skew of a level at one corner, with propagated clocks.
# Runs in the flow's environment (make run) with CLOCK_LEVEL, CLOCK_ODB, CLOCK_CORNER (slow or fast)
# and, for a routed level, CLOCK_SPEF. Exits with 1 when an input is missing or a clock sink
# is left without a clock.
source [file join [file dirname [info script]] check_common.tcl]

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
set corner_name [dict get {slow SS fast FF} $corner]
set sdc constraints/${level}_func.sdc
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach path [concat $::env($libraries) [list $::env(CLOCK_ODB) $sdc] $spef] {
  if {![file readable $path]} {
    puts "MISS cannot read $path"
    exit 1
  }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# The constraints see a built tree, so the port budgets follow it as in the flow.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose enable is held at 1, and the sensor's
# gate takes the inverse of scan_en. scan_en is freed here, since no clock path depends on it.
unset_case_analysis [get_ports scan_en]

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  # Clock wires on M5 and above, as the flow estimated them before routing
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Registers behind a clock gate, traced from each gate's output through buffers and inverters
set gated {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict set gated [string map {\\ {}} [$load getName]] 1
      }
    }
  }
}

# Macros and blocks by name
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
  }
}

# Sinks of each clock: register clock pins, gated or not, and the clock pins of macros and blocks,
# each group under its master's name. Clock gates themselves are not sinks.
set sinks {}
set clocked {}
set unclocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set owner [string map {\\ {}} [get_full_name $inst]]
    if {[string match ICG* $master]} {
      continue
    }
    dict set clocked [get_full_name $pin] 1
    if {[dict exists $macros $owner]} {
      set group $master
    } elseif {[dict exists $gated $owner]} {
      set group "gated registers"
    } else {
      set group registers
    }
    dict lappend sinks $name $group $pin
  }
}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_register_clock] || [dict exists $clocked [get_full_name $pin]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      dict set unclocked [get_full_name $pin] 1
      continue
    }
    dict set clocked [get_full_name $pin] 1
    foreach clock $clocks {
      dict lappend sinks [get_name $clock] [[$inst getMaster] getName] $pin
    }
  }
}

# Every register and macro clock pin belongs to some clock.
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]] && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set unclocked [get_full_name $pin] 1
  }
}
if {[dict size $unclocked]} {
  miss "[dict size $unclocked] clock pins get no clock: [join [lrange [dict keys $unclocked] 0 4] {, }]"
}

# Latency is the late arrival of the rising edge at each sink, with derates. The spread is the
# range of latencies in a group.
puts "\n$level at $corner_name, $parasitics, [file tail $::env(CLOCK_ODB)]; $gates clock gates"
set format "%-9s %-18s %6s %8s %8s %8s"
puts [format $format clock sinks count "min ps" "max ps" "spread"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    miss "clock $name is not propagated"
  }
  if {![dict exists $sinks $name]} {
    miss "clock $name reaches no sink"
    continue
  }
  set groups {}
  foreach {group pin} [dict get $sinks $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      miss "no clock arrival at [get_full_name $pin]"
      continue
    }
    dict lappend groups $group $arrival
    dict lappend groups all $arrival
  }
  if {![dict exists $groups all]} {
    continue
  }
  foreach group [concat [lsort [dict keys [dict remove $groups all]]] all] {
    set arrivals [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format $format $name $group [llength $arrivals] [format %.1f $low] [format %.1f $high] \
      [format %.1f [expr {$high - $low}]]]
  }
}

# The timer's own worst skew between launch and capture, uncertainty and CRPR included
puts ""
report_clock_skew -setup
report_clock_skew -hold

if {$misses} {
  puts "CLOCK REPORT FAILED: $misses misses"
  exit 1
}
puts "CLOCK REPORT DONE"
