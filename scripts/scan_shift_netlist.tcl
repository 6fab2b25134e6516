# Netlist of a level's database for the scan shift simulation, written as the finish stage writes
# 6_final.v: fillers, taps and other cells with no signal pin are left out.
# openroad -no_init -exit scripts/scan_shift_netlist.tcl with SCAN_ODB and SCAN_VERILOG.
read_db $::env(SCAN_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0 || [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_VERILOG)
