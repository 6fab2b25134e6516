# M8 and M9 resistance from the extraction rules; the platform leaves them at zero, which stops
# the IR analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The notch of the L die is a system obstruction, which the stock report's clean-up of routing
# obstructions cannot delete (ODB-1111). Its script is replaced here by one that skips them.
rename ::source ::flow_source
proc ::source {args} {
  if {[string match *deleteRoutingObstructions.tcl [lindex $args end]]} {
    proc ::deleteRoutingObstructions {} {
      set deleted 0
      foreach obstruction [[ord::get_db_block] getObstructions] {
        if {![$obstruction isSystemReserved]} {
          odb::dbObstruction_destroy $obstruction
          incr deleted
        }
      }
      puts "Deleted $deleted routing obstructions"
    }
    return
  }
  uplevel 1 [list ::flow_source {*}$args]
}
