source $::env(SCRIPTS_DIR)/load.tcl
global_placement -density $::env(PLACE_DENSITY)
source_step_tcl POST GLOBAL_PLACE
