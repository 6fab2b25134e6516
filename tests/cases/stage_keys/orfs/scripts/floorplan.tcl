source $::env(SCRIPTS_DIR)/load.tcl
initialize_floorplan -utilization $::env(PLACE_DENSITY)
