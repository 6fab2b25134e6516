source $::env(SCRIPTS_DIR)/load.tcl
source_step_tcl PRE FINAL_REPORT
report_checks
