source $::env(SCRIPTS_DIR)/load.tcl
detailed_route
