# Diagnostic probe: for each pin that PINS names (instance/pin), its net, the net's driver with master
# and place (um), the pin's own place, the driver-to-pin distance along x and y (um), and the number of
# loads. Reads the database PROBE_ODB. Stops on a pin or net that is not in the database.
# openroad -threads 2 -no_init -no_splash -exit scripts/probe_slew_nets.tcl
foreach name {PROBE_ODB PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "probe: $name is not set"
  }
}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
              [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

foreach pin $::env(PINS) {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "probe: no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "probe: pin $pin has no net"
  }
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq ""} {
    error "probe: net [$net getName] has no driver"
  }
  set source [$driver getInst]
  lassign [center $source] x0 y0
  lassign [center [$iterm getInst]] x1 y1
  puts [format "PIN %s net %s: driver %s (%s) at %.2f %.2f, pin at %.2f %.2f, %.2f um along x and y, %d loads" \
    $pin [$net getName] [$source getName] [[$source getMaster] getName] $x0 $y0 $x1 $y1 \
    [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $loads]
}
