# A level with one flop and one SRAM cut from the clock tree, for scripts/clock_report.tcl.
# openroad -exit tests/cases/own_clock_bad.tcl with CHECK_ODB (in) and BAD_ODB (out)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set flop ""
set sram ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$flop eq "" && [string match SDF* $master]} {
    set flop $inst
  }
  if {$sram eq "" && [string match fakeram* $master]} {
    set sram $inst
  }
}
[$flop findITerm CLK] disconnect
[$sram findITerm clk] disconnect
puts "cut [$flop getName]/CLK and [$sram getName]/clk"

write_db $::env(BAD_ODB)
