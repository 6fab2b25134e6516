# re_lane, hardened lane partition
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl

export PLATFORM = asap7
export DESIGN_NAME = re_lane
export DESIGN_NICKNAME = re_lane

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(wildcard $(RTL_DIR)/re_tables_pkg.sv) \
                       $(sort $(wildcard $(RTL_DIR)/re_lane*.sv)) \
                       $(RTL_DIR)/re_sram_128x64.sv \
                       $(RTL_DIR)/re_clk_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/flow/re_lane/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111
# Synthesis maps at the slow corner. ABC's area script maps for delay, and with SLVT open to
# the repair the lane left -78 ps at placement, against -271 ps with the speed script and LVT
# and RVT alone. LVT comes first, so the flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# Registers keep their RTL names, which sign-off's RTL comparison matches: -nordff keeps Yosys from
# merging registers into the read ports of arrays that it takes for memories, -nofsm from recoding
# small state registers (u_pred.n_dir and n_sel_a came out one-hot), and synth_canonical.tcl maps
# the arrays to registers word by word before Yosys widens them (runs/rtl_check_sixteenth_pass.txt).
export SYNTH_ARGS = -noabc -nordff -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_canonical.tcl
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
# The context run tables (up to 1024 x 7) are ROMs, mapped to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# Line SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Slow and fast corners for every timing step
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan (doc/floorplan.rst)
export DIE_AREA = 0 0 158.76 110.16
export CORE_AREA = 1.08 1.08 157.68 109.08
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/pins_lane.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macro_place_lane.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn_lane.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_post.tcl
export SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk

# Clock tree and repair
# Hold inside the lane read 17 to 24 ps worse in the first pass's flat timing than alone, with the
# top's clock reaching the lane pin over a long tap wire; the top now drives the pin from a buffer
# beside it, and the flow SDC gives the repair that edge. The margin covers the 4 to 6 ps that
# remain between flat and hierarchical timing and the top's edge range. A margin of 15 ps put a
# hold buffer on 5,155 scan and functional paths when chains were stitched by location alone
# (runs/lane_cts_trial.rst).
export HOLD_SLACK_MARGIN = 10
# Repair with a fifth of the slew limit in hand: in the rebuild, a 77-load net that met 320 ps at
# global route read 408 ps once routed and extracted (one placement buffer, 41 pins over).
export SLEW_MARGIN = 20
# ECO stage: a clock pin over 82 ps at the slow corner (about 56 ps at typical, where sign-off's
# limit is 60) gets a faster driver (flow/scripts/eco.tcl). The rebuild had one pin at 60.05 ps.
export ECO_CLOCK_SLEW_PS = 82
# A routed clock net over 60 ps at a sink at the slow corner is split in two in the ECO's first
# round, ahead of its repairs and its reroute (flow/scripts/eco.tcl). In the twelfth pass the flop
# u_ctx.committed[25][3] on clknet_leaf_38_clk_regs read 65.2 ps at SS and 60.348 ps at TT, against
# sign-off's 60 ps, with the leaf's BUFx24 already on SLVT; after the split of that leaf it read
# 45.6 ps at SS (runs/thirteenth_pass.rst).
export ECO_CLOCK_SPLIT_PS = 60
# Last ECO round (make lane-eco-final), on the extraction of the ECO's route. A clock sink over
# 60 ps at SS gets a faster driver: the route left a leaf at 82.1 ps at SS and a flop's clock pin at
# 61.7 ps at TT. An endpoint under 5 ps of setup gets its path's cells on a faster threshold
# voltage, where their outputs keep 15 ps of hold: the reroute of the hold repair left one SRAM
# data pin at -6.2 ps.
export ECO_CLOCK_VT_PS = 60
export ECO_SETUP_VT_PS = 5
export ECO_SETUP_VT_HOLD_PS = 15
# Last round: an endpoint under 2 ps of hold gets its launching flop on a slower threshold voltage
# where that flop's output keeps 50 ps of setup (holdvt), after the second round's hold repair and
# route.
export ECO_HOLD_VT_PS = 2
export ECO_HOLD_VT_SETUP_PS = 50
export CTS_MAX_BUFFER_PERCENT = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl

# Routing: the clock tree was estimated on M5 (cts_pre.tcl), so its wires stay on M4 to M6.
export CLOCK_ROUTING_LAYERS = M4-M6
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_pre.tcl

# Detailed routing runs to the router's own end (no iteration cap): iteration 0 leaves about 20,000
# violations at this density and takes 34 minutes on eight threads; the later iterations are shorter.
