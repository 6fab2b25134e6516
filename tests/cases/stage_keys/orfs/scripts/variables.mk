export SCRIPTS_DIR ?= $(FLOW_HOME)/scripts
export SYNTH_SCRIPT ?= $(SCRIPTS_DIR)/synth.tcl
