# A top that breaks every target of scripts/check_final.tcl, written from a good one.
# openroad -exit tests/cases/own_final_bad_top.tcl with CHECK_ODB (in) and BAD_ODB (out)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set sensor [$block findInst u_tsens]
set sensor_box [$sensor getBBox]

# A tap cell 1 um west of the sensor, inside its halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$sensor_box xMin] - $dbu}] [$sensor_box yMin]
    break
  }
}

# An M3 wire with a via up to M4 across the sensor, on the sensor's own enable net
set net [[$sensor findITerm enable] getNet]
set via ""
foreach candidate [$tech getVias] {
  if {[[$candidate getBottomLayer] getName] eq "M3"} {
    set via $candidate
    break
  }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint [expr {[$sensor_box xMin] - 2 * $dbu}] [expr {[$sensor_box yMin] + 5 * $dbu}]
$encoder addPoint [expr {[$sensor_box xMax] + 2 * $dbu}] [expr {[$sensor_box yMin] + 5 * $dbu}]
$encoder addTechVia $via
$encoder end

# A special M2 wire on a signal net over the halo
set special [odb::dbSWire_create [[$sensor findITerm ref_clk] getNet] ROUTED]
odb::dbSBox_create $special [$tech findLayer M2] [expr {[$sensor_box xMin] - 3 * $dbu}] [$sensor_box yMin] \
  [expr {[$sensor_box xMin] - 2 * $dbu}] [$sensor_box yMax] STRIPE

# u_lane1 one micron east, which widens its channel to u_lane0 beyond 12 um
set lane [$block findInst u_lane1]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + $dbu}] $y

# Every LVT cell that has an SLVT twin swapped to it
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_L $name]} {
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

write_db $::env(BAD_ODB)
