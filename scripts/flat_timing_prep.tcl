# Netlist and estimated parasitics of one level from an unrouted database, for trying flat_timing.tcl
# before the final netlists exist. Run by openroad with PREP_DB (an .odb), PREP_NETLIST and PREP_SPEF
# (files to write); PREP_LIBS lists extra Liberty files, such as the lane's view for the top.
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ..]]

# Slow corner Liberty
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $root/views/thermal_sensor_ss.lib
if {[info exists ::env(PREP_LIBS)]} {
  foreach library $::env(PREP_LIBS) {
    read_liberty $library
  }
}
read_db $::env(PREP_DB)

# Netlist without taps, fill and other cells that have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PREP_NETLIST)

# Placement-based wire estimate, clock wires on M5 as in the flow
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(PREP_SPEF)
