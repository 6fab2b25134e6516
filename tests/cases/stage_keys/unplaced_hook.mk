# A hook that no ORFS step and no stage script reads: make signoff must stop on it
export EXTRA_SETUP_TCL = $(PROJECT_ROOT)/flow/scripts/cts_hook.tcl
