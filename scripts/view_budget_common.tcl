# Procedures of both view budget sessions (view_budget_own.tcl and view_budget_view.tcl), times in ps

set failures {}
set rows {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc row {args} {
  lappend ::rows [join $args ,]
}
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Results and status
# The status row comes last, so that a session that stops early leaves a file without one, which
# the comparison refuses.
proc finish {{stopped ""}} {
  if {$stopped ne ""} { fail $stopped }
  foreach message $::failures { row failure [string map {, ";"} $message] }
  row status [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set sink [open $::out w]
  puts $sink [join $::rows \n]
  close $sink
  exit [expr {[llength $::failures] ? 1 : 0}]
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

# Budget rows of view_budget_spec.py
proc read_spec {file} {
  array unset ::budget_rows
  foreach kind {group budget driver load uncertainty period} { set ::budget_rows($kind) {} }
  if {[catch { open $file } source]} { finish "no budget rows: $source" }
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    set words [split [string trim $line]]
    set kind [lindex $words 0]
    set sizes {group 2 budget 5 driver 3 load 3 uncertainty 4 period 3}
    if {![dict exists $sizes $kind] || [llength $words] != [dict get $sizes $kind]} {
      close $source
      finish "$file line $number is not a budget row: $line"
    }
    foreach word [lrange $words 2 end] {
      if {$kind ni {driver} && ![string is double -strict $word] && $word ni {in out}} {
        close $source
        finish "$file line $number has a word that is no number: $line"
      }
    }
    lappend ::budget_rows($kind) [lrange $words 1 end]
  }
  close $source
  if {![llength $::budget_rows(group)]} { finish "$file names no port group" }
}

# The first row of a kind whose pattern matches the name (and way); empty when none does
proc spec_row {kind name {way ""}} {
  foreach entry $::budget_rows($kind) {
    if {$way ne "" && [lindex $entry 1] ne $way} continue
    if {[string match [lindex $entry 0] $name]} { return $entry }
  }
  return {}
}

# Ports of each group and way as {group {in PORTS out PORTS}}. Clock ports and ports held at a
# constant carry no budget.
proc port_groups {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set groups [dict create]
  foreach entry $::budget_rows(group) {
    dict set groups [lindex $entry 0] [dict create in {} out {}]
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set entry [spec_row group $name]
    if {![llength $entry]} continue
    set way [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    if {[get_property $port direction] ni {input output}} {
      fail "$name is neither an input nor an output"
      continue
    }
    dict with groups [lindex $entry 0] { lappend $way $name }
  }
  return $groups
}

# Worst setup and hold path of each port of a group and way, against the clock of its budget:
# {check {port {slack start end role}}}, with no entry for a port without such a path
proc port_worst {ports way clock} {
  set found [dict create setup {} hold {}]
  foreach {check side} {setup max hold min} {
    foreach port $ports {
      if {$way eq "in"} {
        set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
      }
      set worst ""
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
      }
      if {$worst ne ""} {
        set start [get_full_name [[[$worst path] start_path] pin]]
        dict set found $check $port [list [ps [$worst slack]] $start [get_full_name [$worst pin]] [$worst check_role]]
      }
    }
  }
  return $found
}

# Rows of every group: its ports with their slacks (port,group,way,port,setup,hold; "-" for no
# path), then the group's worst paths (worst,group,way,clock,check,slack,start,end,role), whose
# full reports go to paths_report.
proc report_groups {groups clocks} {
  dict for {group ways} $groups {
    dict for {way ports} $ways {
      if {![llength $ports]} continue
      if {![dict exists $clocks $group,$way]} {
        fail "$group $way: the budget's clock is not known"
        continue
      }
      set clock [dict get $clocks $group,$way]
      set found [port_worst $ports $way $clock]
      foreach port [lsort $ports] {
        set slacks {}
        foreach check {setup hold} {
          lappend slacks [expr {[dict exists $found $check $port] ? [lindex [dict get $found $check $port] 0] : "-"}]
        }
        row port $group $way $port {*}$slacks
      }
      foreach {check side} {setup max hold min} {
        set worst {}
        dict for {port entry} [dict get $found $check] {
          if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} { set worst $entry }
        }
        if {![llength $worst]} {
          fail "$group $way: no $check path against $clock"
          continue
        }
        row worst $group $way $clock $check {*}$worst
        if {[info exists ::paths_report]} {
          set ends [expr {$way eq "in" ? [list -from [get_ports [lindex $worst 1]] -to [get_clocks $clock]]
                                         : [list -from [get_clocks $clock] -to [get_ports [lindex $worst 2]]]}]
          sta::redirect_file_append_begin $::paths_report
          puts "\n$group $way $check, [lindex $worst 1] to [lindex $worst 2]"
          report_checks {*}$ends -path_delay $side -format full_clock_expanded -fields {input_pin slew cap} -digits 2
          sta::redirect_file_end
        }
      }
    }
  }
}

# Kit Liberty of one corner (SS or FF) in every Vt that the level's flow uses
proc kit_libraries {level corner} {
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
  set config flow/$level/config.mk
  if {[catch { open $config } source]} { finish "no flow configuration for $level: $source" }
  set vts RVT
  regexp -line {^export ASAP7_USE_VT\s*=\s*(.*)$} [read $source] -> vts
  close $source
  if {[catch { open $platform/config.mk } source]} { finish "no platform configuration: $source" }
  set platform_config [string map [list "\\\n" " "] [read $source]]
  close $source
  set list_name [dict get {SS WC FF BC} $corner]_NLDM_LIB_FILES_T
  if {![regexp -line "^export $list_name\\s*=\\s*(.*)\$" $platform_config -> templates]} {
    finish "the platform lists no $list_name"
  }
  set libraries {}
  foreach vt $vts {
    foreach template $templates {
      lappend libraries [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER [regsub {VT$} $vt {}]] $template]
    }
  }
  return $libraries
}

# Budgets and the Liberty are read in ps
proc check_time_unit {} {
  if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
    finish "the session's time unit is [sta::time_ui_sta 1.0] s, not 1 ps"
  }
}

# Settings shared by both sessions: out, level, corner and work as globals
proc session_start {} {
  global out level corner work
  set out [setting VIEW_BUDGET_OUT ""]
  if {$out eq ""} {
    puts "FAIL: VIEW_BUDGET_OUT names no file for the results"
    exit 1
  }
  set level [setting VIEW_BUDGET_LEVEL ""]
  set corner [setting VIEW_BUDGET_CORNER ""]
  set work [setting VIEW_BUDGET_WORK [file dirname $out]]
  sta::set_thread_count [setting VIEW_BUDGET_THREADS 2]
  if {$corner ni {SS FF}} { finish "the corner is '$corner', not SS or FF" }
  if {$level ni {re_lane re_top}} { finish "the level is '$level', not re_lane or re_top" }
}
