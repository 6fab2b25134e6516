# Diagnostic probe: each sink of the clock nets that NETS names, or of the clock net of each instance
# whose name matches a pattern in INSTS (its CLK pin, or clk for an SRAM), with master, place (um), slew and arrival at the loaded
# corner. Loading in scripts/probe_load.tcl.
source [file join [file dirname [info script]] probe_load.tcl]
set block [ord::get_db_block]
set nets {}
foreach name [expr {[info exists ::env(NETS)] ? $::env(NETS) : ""}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "probe: no net $name"
  }
  lappend nets $net
}
foreach pattern [expr {[info exists ::env(INSTS)] ? $::env(INSTS) : ""}] {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      puts "INST [$inst getName]"
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm clk]
      }
      if {$iterm eq "NULL"} {
        error "probe: [$inst getName] has no CLK or clk pin"
      }
      lappend nets [$iterm getNet]
      incr found
    }
  }
  if {!$found} {
    error "probe: no instance matches $pattern"
  }
}
foreach net $nets {
  puts "NET [$net getName]"
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins -quiet [$iterm getName]]
    set slew [expr {$pin ne "" ? [get_property $pin slew_max] : "-"}]
    set arrival [expr {$pin ne "" ? [get_property $pin arrival_max_rise] : "-"}]
    puts [format "  %-50s %-28s %8.2f %8.2f  slew %s arr %s %s" [$iterm getName] \
      [[[$iterm getInst] getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $slew $arrival \
      [expr {[$iterm isOutputSignal] ? "DRV" : ""}]]
  }
}
