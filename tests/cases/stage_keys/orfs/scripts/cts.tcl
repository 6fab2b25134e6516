source $::env(SCRIPTS_DIR)/load.tcl
source_step_tcl PRE CTS
clock_tree_synthesis
