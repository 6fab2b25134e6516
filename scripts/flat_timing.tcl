# Flat timing of re_top with the lanes' netlists, one mode and corner a session (sta, see flat_timing.sh).
# With FLAT_LANES=view the lanes come in as their timing views instead, as the top's own timing sees
# them; both write each boundary pin's worst path (boundary_compare.py sets one against the other).
set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
set started [clock seconds]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set out [setting FLAT_OUT ""]
set run ${mode}_$corner
set lanes_as [setting FLAT_LANES netlist]
sta::set_thread_count [setting FLAT_THREADS 4]

# Results
set failures {}
set rows {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
proc row {kind group args} {
  lappend ::rows [join [list $::mode $::corner $::parasitics_source $kind $group {*}$args] ,]
}
proc progress {step} {
  puts "flat_timing $::run: $step at [expr {[clock seconds] - $::started}] s"
}
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}
set parasitics_source none

# Summary and exit status. Every failure so far is listed, and a run that stopped early says where.
proc finish {{stopped ""}} {
  if {$stopped ne ""} { fail $stopped }
  set status [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  row status $status {} {} [llength $::failures]
  row runtime seconds {} {} [expr {[clock seconds] - $::started}]
  set summary [open [file join $::out $::run.csv] w]
  puts $summary "mode,corner,parasitics,kind,group,wns_ns,tns_ns,count"
  puts $summary [join $::rows \n]
  close $summary
  set notes [open [file join $::out $::run.failures] w]
  puts -nonewline $notes [join [lmap message $::failures { string cat $message \n }] ""]
  close $notes
  puts "flat_timing $::run: $status after [expr {[clock seconds] - $::started}] s"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

if {$out eq ""} {
  puts "FAIL: FLAT_OUT names no folder for the results"
  exit 1
}
file mkdir $out
if {$mode ni {func shift}} { finish "FLAT_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}} { finish "FLAT_CORNER is $corner, not SS or FF" }
if {$lanes_as ni {netlist view}} { finish "FLAT_LANES is $lanes_as, not netlist or view" }

# Inputs
set top_netlist [setting FLAT_TOP_NETLIST build/re_top/results/asap7/re_top/base/6_final.v]
set lane_netlist [setting FLAT_LANE_NETLIST build/re_lane/results/asap7/re_lane/base/6_final.v]
set sdc [setting FLAT_SDC constraints/re_top_$mode.sdc]
set lane_view [setting FLAT_LANE_VIEWS build/re_lane/views]/re_lane_[dict get {SS slow FF fast} $corner].lib

# Parasitics: sign-off's extraction of this corner, the flow's final SPEF, named files, or none.
# The default takes sign-off's when both levels have it.
set signoff_top [setting FLAT_SIGNOFF_TOP build/signoff/re_top]/parasitics/$corner.spef
set signoff_lane [setting FLAT_SIGNOFF_LANE build/signoff/re_lane]/parasitics/$corner.spef
set flow_top build/re_top/results/asap7/re_top/base/6_final.spef
set flow_lane build/re_lane/results/asap7/re_lane/base/6_final.spef
set parasitics_source [setting FLAT_PARASITICS auto]
if {[info exists ::env(FLAT_TOP_SPEF)] || [info exists ::env(FLAT_LANE_SPEF)]} {
  set parasitics_source files
}
if {$parasitics_source eq "auto"} {
  set parasitics_source [expr {[file exists $signoff_top] && [file exists $signoff_lane] ? "signoff" : "flow"}]
}
if {$lanes_as eq "view" && $parasitics_source eq "auto"} {
  set parasitics_source [expr {[file exists $signoff_top] ? "signoff" : "flow"}]
}
switch $parasitics_source {
  signoff { set top_spef $signoff_top; set lane_spef $signoff_lane }
  flow { set top_spef $flow_top; set lane_spef $flow_lane }
  files { set top_spef [setting FLAT_TOP_SPEF ""]; set lane_spef [setting FLAT_LANE_SPEF ""] }
  none { set top_spef ""; set lane_spef "" }
  default { finish "FLAT_PARASITICS is $parasitics_source, not auto, signoff, flow, files or none" }
}

# Liberty of one corner: kit cells in every Vt that either level's flow may use, the SRAMs and the
# sensor, and with FLAT_LANES=view the lane's view.
set vts {}
foreach config {flow/re_lane/config.mk flow/re_top/config.mk} {
  set source [open $config]
  if {[regexp -line {^export ASAP7_USE_VT\s*=\s*(.*)$} [read $source] -> listed]} {
    foreach vt $listed { if {$vt ni $vts} { lappend vts $vt } }
  }
  close $source
}
if {![llength $vts]} { set vts RVT }
set source [open $platform/config.mk]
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
lappend libraries $platform/lib/NLDM/fakeram7_128x64.lib $platform/lib/NLDM/fakeram_256x64.lib
lappend libraries views/thermal_sensor_[string tolower $corner].lib
if {$lanes_as eq "view"} {
  lappend libraries $lane_view
  set lane_netlist ""
  set lane_spef ""
}

set missing {}
foreach file [list $top_netlist $sdc {*}$libraries {*}[lsearch -all -inline -not [list $lane_netlist $top_spef $lane_spef] ""]] {
  if {![file readable $file]} { lappend missing $file }
}
if {$parasitics_source ne "none" && ($top_spef eq "" || ($lane_spef eq "" && $lanes_as eq "netlist"))} {
  lappend missing "a SPEF file for each level (FLAT_TOP_SPEF, FLAT_LANE_SPEF)"
}
if {[llength $missing]} { finish "missing input: [join $missing {, }]" }
if {[llength $failures]} { finish }
puts "flat_timing $run: parasitics from $parasitics_source ($top_spef $lane_spef)"

# The kit's ICG clock arcs hold a when condition, and OpenSTA then passes no rising edge where ENA
# or SE is held at 1 (SE with scan_en in shift), so every gated register would go unclocked. The
# run takes copies of the sequential views without the condition on those arcs.
set patched [file join $out liberty]
file mkdir $patched
suppress_msg 1212
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]] && [file extension $library] eq ".lib"} {
    set source [open $library]
    set text [read $source]
    close $source
    set count [regsub -all -line {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {\1} text]
    if {$count} {
      set library [file join $patched [file tail $library]]
      set sink [open $library.$run w]
      puts -nonewline $sink $text
      close $sink
      file rename -force $library.$run $library
    }
  }
  read_liberty $library
}

# Link
# Without black boxes every cell must come from Liberty or from the lane's netlist, and every
# u_lane instance must then be the lane's module, not a leaf.
if {[catch {
  if {$lanes_as eq "netlist"} {
    read_verilog $lane_netlist
  }
  read_verilog $top_netlist
  link_design -no_black_boxes re_top
} linked] || !$linked} {
  finish "re_top does not link with the lanes' $lanes_as ($linked); the warnings above name what is missing"
}
set lanes {}
foreach inst [get_cells -regexp {u_lane[0-9]+}] {
  if {[$inst is_leaf] != ($lanes_as eq "view") || [get_property $inst ref_name] ne "re_lane"} {
    fail "[get_full_name $inst] is not an instance of the lane's $lanes_as"
  }
  lappend lanes [get_full_name $inst]
}
if {![llength $lanes]} { fail "re_top has no u_lane instance" }
progress "linked, lanes $lanes, [sta::network_leaf_instance_count] cells"

# A net with two drivers, such as a tie cell left on an output port, holds its loads at a constant.
set seen {}
set doubled {}
foreach net [get_nets -hierarchical *] {
  set flat [get_full_name [$net highest_connected_net]]
  if {[dict exists $seen $flat]} continue
  dict set seen $flat 1
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] > 1} { lappend doubled "$flat ([join [lmap pin $drivers {get_full_name $pin}] { }])" }
}
unset seen
if {[llength $doubled]} {
  fail "[llength $doubled] nets have more than one driver: [join [lrange $doubled 0 19] {; }]"
}
if {[llength $failures]} { finish }

# Parasitics
proc read_parasitics {file design args} {
  set source [open $file]
  set divider /
  set named ""
  while {[gets $source line] >= 0} {
    regexp {^\*DESIGN\s+"?([^"\s]+)} $line -> named
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    if {[string match {\*NAME_MAP*} $line] || [string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} break
  }
  close $source
  if {$named ne $design} { finish "$file holds the parasitics of '$named', not $design" }
  sta::set_path_divider $divider
  set code [catch { read_spef {*}$args $file } message]
  sta::set_path_divider /
  if {$code} { finish "$file is not read: $message" }
}
if {$parasitics_source ne "none"} {
  read_parasitics $top_spef re_top
  if {$lanes_as eq "netlist"} {
    foreach lane $lanes {
      read_parasitics $lane_spef re_lane -path $lane
    }
  }
  progress "parasitics read"
}

# Annotation
# Drivers with no load (unused input ports, the tree's dummy loads) have no parasitics by nature.
set report [file join $out $run.parasitics]
if {$parasitics_source ne "none"} {
  report_parasitic_annotation -report_unannotated > $report
  set source [open $report]
  set section ""
  set unannotated {}
  set partial {}
  while {[gets $source line] >= 0} {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly ne "" ? "partial" : "none"}]
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      set pin [sta::find_pin $name]
      set loads 0
      if {$pin ne "" && $pin ne "NULL"} {
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
        }
        $connected finish
      } else {
        set loads -1
      }
      if {$section eq "partial"} {
        lappend partial $name
      } elseif {$loads != 0} {
        lappend unannotated $name
      }
    }
  }
  close $source
  row annotation unannotated {} {} [llength $unannotated]
  row annotation partial {} {} [llength $partial]
  if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers have no parasitics: [join [lrange $unannotated 0 19] {, }]"
  }
  if {[llength $partial]} {
    fail "[llength $partial] drivers have partial parasitics: [join [lrange $partial 0 19] {, }]"
  }
} else {
  puts "flat_timing $run: no parasitics read, wires are ideal"
}
if {[llength $failures]} { finish }

# Constraints
# The SDC is read as sign-off reads it: after the parasitics, with the tree built, so that port
# budgets count from the propagated mean clock arrival. The flow's scan and view switches stay off.
# Sign-off then reads the SPEF again, because the timer keeps each net's reduced model from the
# first arrival request and a later set_load misses it. Both SDCs set their loads before the first
# request (at_mean_arrival), so one read serves here and saves a full delay calculation.
unset -nocomplain ::flow_scan ::timing_views
set ::clock_tree_built 1
# hclk and sens_clk (3.333 and 40 ns) have no common period. STA-1010 says so for every path
# between them, and set_max_delay bounds those paths.
suppress_msg 1010
sta::set_analysis_type_cmd on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {[catch { source $sdc } message]} {
  finish "$sdc: $message"
}
cd $root
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} { set_propagated_clock $clock }
}
progress "constraints read"

# Constraint coverage
# check_setup must list nothing beyond what each mode expects, and every expected entry must still
# be seen, so that the list does not outlive its cause. The sensor's alarm has no clock, and OpenSTA
# takes no set_max_delay -from an unclocked macro pin (STA-1554), so its output port and the alarm
# synchroniser's first stage stay unconstrained in both modes.
set expected {
  func {
    unconstrained {temp_alarm u_tsens_if.u_alarm_sync.meta*/D}
    no_output_delay {temp_alarm}
  }
  shift {
    unconstrained {temp_alarm u_tsens_if.u_alarm_sync.meta*/D}
    no_output_delay {temp_alarm}
  }
}
set categories {
  {unclocked register} unclocked
  {unconstrained endpoint} unconstrained
  {missing set_input_delay} no_input_delay
  {missing set_output_delay} no_output_delay
  {multiple clock} multiple_clock
  {combinational loop} loops
  {generated clock} generated_clocks
}
set report [file join $out $run.check_setup]
check_setup -verbose > $report
set source [open $report]
set found {}
set category ""
while {[gets $source line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count text]} {
    set category other
    dict for {phrase key} $categories {
      if {[string first $phrase $text] >= 0} { set category $key }
    }
    dict lappend found $category
  } elseif {[regexp {^\s+(\S.*)$} $line -> name] && $category ne ""} {
    dict lappend found $category [string trim $name]
  } else {
    set category ""
  }
}
close $source
set allowed [dict get $expected $mode]
foreach key [lsort -unique [concat [dict keys $found] [dict keys $allowed]]] {
  set names [expr {[dict exists $found $key] ? [dict get $found $key] : {}}]
  set patterns [expr {[dict exists $allowed $key] ? [dict get $allowed $key] : {}}]
  set unexpected {}
  foreach name $names {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} { lappend unexpected $name }
  }
  set stale {}
  foreach pattern $patterns {
    if {[lsearch -glob $names $pattern] < 0} { lappend stale $pattern }
  }
  row check_setup $key {} {} [llength $names]
  if {[llength $unexpected]} {
    fail "check_setup $key: [llength $unexpected] not expected: [join [lrange $unexpected 0 19] {, }]"
  }
  if {[llength $stale]} {
    fail "check_setup $key: expected but no longer seen: [join $stale {, }]"
  }
}

progress "constraints checked"

# Slack by path group
# One path an endpoint and group. TNS and the failing count cover the endpoints below zero.
set report [file join $out $run.rpt]
proc note {text} {
  set sink [open $::report a]
  puts $sink $text
  close $sink
}
close [open $report w]
note "Flat timing of re_top, mode $mode, corner $corner, parasitics $parasitics_source, lanes as $lanes_as"
note "top $top_netlist\nlane $lane_netlist\nSPEF $top_spef $lane_spef"
# The lanes' registers and every SRAM clock pin count towards the mean clock arrival here, while
# sign-off at the top counts the top's own registers only, so port paths differ from its figures.
set references [lsort -unique [array names ::clock_arrival::chosen]]
note "port budgets count from [join [lmap key $references { string map {, " at "} $key }] {, }]\n"
set slack_misses {}
foreach {check side} {setup max hold min} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set worst [sta::find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} continue
    set wns [[lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    foreach end [sta::find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000000 \
                   -endpoint_path_count 1 -slack_max 0] {
      set slack [$end slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    row $check $group [ns $wns] [ns $tns] $failing
    note [format "%-6s %-14s WNS %9.4f ns  TNS %11.4f ns  failing %d" $check $group [ns $wns] [ns $tns] $failing]
    if {$failing} { lappend slack_misses "$check $group [ns $wns] ns" }
  }
}

progress "path groups reported"

# Paths across a lane's boundary, and hold inside each lane
# Each endpoint's worst path is placed by the partitions of its start and end, because a -through
# or -from search over the lanes' pins took minutes a query at this size. Every boundary signal is
# registered on both sides, so a boundary register's worst path is the crossing path itself.
proc partition {name} {
  foreach lane $::lanes {
    if {[string first $lane/ $name] == 0} { return $lane }
  }
  return top
}
# The lane pin that a crossing path passes: the first point inside the lane on the way in, the last
# on the way out. In the view that point is the lane's pin itself. In the lanes' netlist it is a cell
# pin on the port's net inside the lane, which mostly carries the port's name; where it does not (a
# scan output driven straight by its chain's last flop), the lane's pin is the one on the net of the
# neighbouring point outside the lane. Empty when none of these holds.
proc boundary_pin {end from to} {
  set lane [expr {$to ne "top" ? $to : $from}]
  set hit ""
  set outside ""
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[partition [get_full_name $pin]] eq $lane} {
      set hit $pin
      if {$to ne "top"} {
        set outside $previous
        break
      }
      set outside ""
    } elseif {$hit ne "" && $outside eq ""} {
      set outside $pin
    }
    set previous $pin
  }
  if {$hit eq ""} { return "" }
  if {$::lanes_as eq "view"} { return [get_full_name $hit] }
  set name [get_full_name [get_nets -of_objects $hit]]
  if {[llength [get_pins -quiet $name]]} { return $name }
  if {$outside eq ""} { return "" }
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $outside]] {
    set pin_name [get_full_name $pin]
    if {[string first $lane/ $pin_name] == 0 && [string first / $pin_name [string length $lane/]] < 0} {
      return $pin_name
    }
  }
  return ""
}
proc report_ends {ends options} {
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_append_begin $::report
  sta::report_path_ends $ends
  sta::redirect_file_end
}
set boundary [dict create]
set unplaced {}
foreach {check side} {setup max hold min} {
  set crossing {}
  set inside {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set from [partition [get_full_name [[[$end path] start_path] pin]]]
    set to [partition [get_full_name [$end pin]]]
    if {$from ne $to} {
      lappend crossing [list [$end slack] $end]
      set pin [boundary_pin $end $from $to]
      if {$pin eq ""} {
        lappend unplaced "$check [get_full_name [$end pin]]"
        continue
      }
      # A path that ends or starts at a top port has its budget from the register nearest the
      # clock's mean arrival, which the flat and the view session pick among different registers.
      # What that register's clock arrival (at the capture end) or the port's arrival (at the
      # launch end) adds to the slack is recorded, so that the comparison can take it out: a later
      # capture clock adds to setup slack and takes from hold slack, a later launch the reverse.
      set port_ref 0.0
      if {[string first / [get_full_name [$end pin]]] < 0} {
        set port_ref [$end target_clk_delay]
      }
      set start [[$end path] start_path]
      if {[string first / [get_full_name [$start pin]]] < 0} {
        set port_ref [expr {$port_ref - [$start arrival]}]
      }
      if {$check eq "hold"} {
        set port_ref [expr {-$port_ref}]
      }
      set key [list $check $pin [expr {$to ne "top" ? "in" : "out"}]]
      if {![dict exists $boundary $key] || [$end slack] < [lindex [dict get $boundary $key] 0]} {
        dict set boundary $key [list [$end slack] [get_full_name [$end pin]] $port_ref]
      }
    } elseif {$to ne "top"} {
      dict lappend inside $to [list [$end slack] $end]
    }
  }
  set crossing [lsort -real -index 0 $crossing]
  set failing 0
  foreach item $crossing {
    if {[lindex $item 0] < 0} { incr failing }
  }
  if {[llength $crossing]} {
    row crossing_$check lanes [ns [lindex $crossing 0 0]] {} $failing
    note "\nWorst $check paths across a lane boundary ([llength $crossing] endpoints, $failing below zero)"
    report_ends [lmap item [lrange $crossing 0 19] {lindex $item 1}] {-format end}
    report_ends [list [lindex $crossing 0 1]] {-format full -fields {input_pin hierarchical fanout}}
  } else {
    fail "no $check path crosses a lane boundary"
  }
  if {$check eq "hold" && $lanes_as eq "netlist"} {
    foreach lane $lanes {
      if {![dict exists $inside $lane]} {
        fail "no hold path found inside $lane"
        continue
      }
      set worst [lindex [lsort -real -index 0 [dict get $inside $lane]] 0]
      row lane_hold $lane [ns [lindex $worst 0]] {} {}
      note [format "\nWorst hold inside %s: %.4f ns" $lane [ns [lindex $worst 0]]]
      report_ends [list [lindex $worst 1]] {-format full -fields {input_pin fanout}}
    }
  }
}

# Each boundary pin's worst path, for boundary_compare.py
if {[llength $unplaced]} {
  fail "[llength $unplaced] crossing paths pass no lane pin that this script finds: [join [lrange $unplaced 0 19] {, }]"
}
set sink [open [file join $out $run.crossings.csv] w]
puts $sink "check,lane_pin,way,endpoint,slack_ns,port_ref_ns"
foreach key [lsort [dict keys $boundary]] {
  lassign $key check pin way
  lassign [dict get $boundary $key] slack endpoint port_ref
  puts $sink [join [list $check $pin $way $endpoint [ns $slack] [ns $port_ref]] ,]
}
close $sink
row boundary pins {} {} [dict size $boundary]

# Scan inputs in func. The functional SDC takes the setup check off every path from a scan input
# (set_false_path -setup), because those paths carry no data there. Both halves of that are proved
# on the flat netlist: in shift, where scan_en is 1, every endpoint of a path from a scan input is
# a scan flop's SI or a scan output; in func, the SE pin of every scan flop and clock gate is at 0,
# so that no SI is selected.
proc proof_rows {kind total_key bad_key total bad text empty_message bad_message} {
  row $kind $total_key {} {} [llength $total]
  row $kind $bad_key {} {} [llength $bad]
  note "\n$text"
  if {[llength $total] == 0} {
    fail $empty_message
  }
  if {[llength $bad]} {
    fail "[format $bad_message [llength $bad]]: [join [lrange $bad 0 19] {, }]"
  }
}
if {$lanes_as eq "view"} {
  note "\nScan proofs: not run, since they need the lanes' netlist"
} elseif {$mode eq "shift"} {
  set ends [find_timing_paths -from [get_ports {scan_in[*]}] -path_delay max \
              -group_path_count 100000000 -endpoint_path_count 1]
  set bad {}
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      if {![string match {scan_out\[*\]} $name]} { lappend bad $name }
    } elseif {![string match */SI $name] || ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend bad $name
    }
  }
  proof_rows scan_inputs endpoints not_si $ends $bad \
    "Scan inputs: [llength $ends] endpoints of paths from scan_in, [llength $bad] neither a scan flop's SI nor a scan output" \
    "scan inputs: no path from a scan input was found" \
    "scan inputs: %d endpoints are neither a scan flop's SI nor a scan output"
} else {
  set pins [get_pins -hierarchical */SE]
  set bad {}
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ne "0"} { lappend bad [get_full_name $pin] }
  }
  proof_rows scan_enable se_pins not_zero $pins $bad \
    "Scan enable: [llength $pins] SE pins, [llength $bad] not held at 0" \
    "scan enable: no SE pin was found" "scan enable: %d SE pins are not held at 0 in func"
}

# Missed slack fails the check unless the run only reports (FLAT_REPORT_ONLY=1).
if {[llength $slack_misses] && ![setting FLAT_REPORT_ONLY 0]} {
  fail "slack below zero: [join $slack_misses {; }]"
}
finish
