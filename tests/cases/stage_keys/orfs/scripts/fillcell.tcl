source $::env(SCRIPTS_DIR)/load.tcl
filler_placement
