# Clock nets of a level at the slow corner, slowest first: the worst slew at a load, the driver,
# the fanout and the half-perimeter of the net. Runs in the flow's environment (make run) with
# CLOCK_ODB, CLOCK_SDC and, for a routed level, CLOCK_SPEF; CLOCK_NETS_SHOWN nets are listed.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0.0
  set loads 0
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set xs [list $x]
  set ys [list $y]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$loads} {
    continue
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  lappend rows [list $worst [$net getName] [[[[$net getFirstOutput] getInst] getMaster] getName] $loads $hpwl]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over [llength [lmap row $rows {expr {[lindex $row 0] > 82.0 ? 1 : [continue]}}]]
puts "[file tail $::env(CLOCK_ODB)], parasitics $parasitics, slow corner: [llength $rows] clock nets, $over with a load over 82 ps"
puts [format "%9s  %-55s %-24s %6s %8s" "slew ps" net driver loads "hpwl um"]
foreach row [lrange $rows 0 [expr {$::env(CLOCK_NETS_SHOWN) - 1}]] {
  puts [format "%9.1f  %-55s %-24s %6d %8.1f" {*}$row]
}
