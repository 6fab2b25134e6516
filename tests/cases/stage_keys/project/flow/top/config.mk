# Stand-in top, on the block's views
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VIEWS ?= $(PROJECT_ROOT)/build/blk/views

export PLATFORM = fake
export DESIGN_NAME = top
export DESIGN_NICKNAME = top
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/top.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/top.sdc
export PLACE_DENSITY = 0.55
export ADDITIONAL_LIBS = $(VIEWS)/blk.lib
export ADDITIONAL_GDS = $(VIEWS)/blk.gds
