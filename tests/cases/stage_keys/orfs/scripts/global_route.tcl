source $::env(SCRIPTS_DIR)/load.tcl
global_route -adjustment $::env(GRT_ADJUSTMENT)
