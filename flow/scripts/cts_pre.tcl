# Clock wires run on M5 and above; the platform's average clock resistance is for the lower layers.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own and clock them well ahead of the
# registers. Their clock pins leave the net here and join the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
      $pin disconnect
    }
  }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins held back from the tree."
