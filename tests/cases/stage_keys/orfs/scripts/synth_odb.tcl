source $::env(SCRIPTS_DIR)/load.tcl
