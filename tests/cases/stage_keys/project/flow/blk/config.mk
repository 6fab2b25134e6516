# Stand-in block
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = fake
export DESIGN_NAME = blk
export DESIGN_NICKNAME = blk
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/blk.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/blk.sdc
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_hook.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_hook.tcl
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_hook.tcl
export ECO_STEPS = repair
