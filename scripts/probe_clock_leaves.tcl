# Diagnostic probe: every clock net's worst sink slew at the loaded corner, worst first
# (lines: CLK net sinks driver slew). Loading in scripts/probe_load.tcl.
source [file join [file dirname [info script]] probe_load.tcl]
set rows {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
      continue
    }
    if {![$iterm isInputSignal]} continue
    incr sinks
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  lappend rows [list [$net getName] $sinks $driver $worst]
}
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts "CLK $row"
}
