# re_top, subsystem top with four hardened lanes
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl
LANE_VIEWS ?= $(PROJECT_ROOT)/build/re_lane/views

export PLATFORM = asap7
export DESIGN_NAME = re_top
export DESIGN_NICKNAME = re_top

# Synthesis; the lanes and the sensor are black boxes from their Liberty views.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out $(RTL_DIR)/re_lane% $(RTL_DIR)/re_sram_128x64.sv, \
                         $(sort $(wildcard $(RTL_DIR)/re_*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/flow/re_top/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111
# Synthesis maps at the slow corner. ABC's area script maps for delay, and with SLVT open to
# the repair the lane left -78 ps at placement, against -271 ps with the speed script and LVT
# and RVT alone. LVT comes first, so the flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# Registers keep their RTL names, as in the lane
export SYNTH_ARGS = -noabc -nordff -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_canonical.tcl
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# Lanes, staging SRAMs and the thermal sensor
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PROJECT_ROOT)/views/thermal_sensor.lef \
                         $(LANE_VIEWS)/re_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PROJECT_ROOT)/views/thermal_sensor_ss.lib \
                         $(LANE_VIEWS)/re_lane_slow.lib

# Slow and fast corners for every timing step
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PROJECT_ROOT)/views/thermal_sensor_ss.lib $(LANE_VIEWS)/re_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PROJECT_ROOT)/views/thermal_sensor_ff.lib $(LANE_VIEWS)/re_lane_fast.lib

# Floorplan (doc/floorplan.rst): an L in a 2:1 box, the north-east notch cut from the die
export DIE_AREA = 0 0 530.28 0 530.28 145.8 318.168 145.8 318.168 265.14 0 265.14
export CORE_AREA = 1.08 1.08 529.2 1.08 529.2 144.72 317.088 144.72 317.088 264.06 1.08 264.06
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/pins_top.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/macro_place_top.tcl
export TOP_LANE_CHANNEL_X = 12
export TOP_LANE_CHANNEL_Y = 11
export TOP_SENSOR_HALO = 4
export TOP_SRAM_CHANNEL = 14
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell_top.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/pdn_top.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_post.tcl
export SCAN_CHAINS = 16:clk 17:clk 18:hclk 19:sens_clk
export SCAN_ASYNC_PORTS = rst_n sens_rst_n

# Clock tree and repair
export HOLD_SLACK_MARGIN = 8
# Repair with a fifth of the slew limit in hand: routed and extracted nets read up to a quarter
# above their global-route estimate (the lane's rebuild: 320 ps at global route, 408 ps routed).
export SLEW_MARGIN = 20
# ECO stage: a clock pin over 82 ps at the slow corner (about 56 ps at typical, where sign-off's
# limit is 60) gets a faster driver (flow/scripts/eco.tcl).
export ECO_CLOCK_SLEW_PS = 82
# A routed clock net over 55 ps at a sink at the slow corner is split in two (flow/scripts/eco.tcl):
# a long net's slew comes from its wire and reads almost the same at typical.
export ECO_CLOCK_SPLIT_PS = 55
# ECO stage steps (flow/scripts/eco.tcl), first round. The lane pins get no buffers of their own any
# more: in the third ECO round the buffers at the lanes' edges made the wires from their drivers the
# worst slew pins (u_lane1/stg_rd_data[0]: 117.7 ps at the lane pin before, 691.2 ps at its buffer's
# input once routed; runs/eco_top_seventh_pass.txt), and flat timing, which times the lanes' cells
# at the transitions that the top delivers, met setup in both modes and boundary hold without them
# (runs/flat_timing_sixth_pass_pre_eco.txt). A lane pin's transition stays under the slew limit like
# any other load's; the stage reports the lane inputs' worst transition and how many read over
# ECO_LANE_PIN_SLEW_PS. The first round splits slow clock nets and repairs slew and setup, and the
# whole top is routed again; the repeaters and the hold repair come in the second round
# (TOP_ECO_SECOND_STEPS in the Makefile), on the extraction of that routing, which the second
# round's incremental route changes only on the nets it touches.
export ECO_STEPS = clock design setup
export ECO_LANE_PIN_SLEW_PS = 60
# Repeater chains for nets over three quarters of the 320 ps slew limit, one BUFx4f at least every
# 60 um: the third round's BUFx2 repeaters 171 to 176 um apart on M2 and M3 read 400 to 487 ps,
# one 135 um away read 328 ps, so 60 um leaves room for a route twice the straight distance.
export ECO_REPEATER_SLEW_PS = 240
export ECO_REPEATER_UM = 60
export ECO_REPEATER_CELL = BUFx4f_ASAP7_75t_L
# A stretch of a chain longer than ECO_REPEATER_UM crosses ground where no cell may stand (the sensor
# column, a lane, a macro): a BUFx12f drives it. In the fifteenth pass five such nets ran 116 to
# 136 um down the sensor column from a BUFx2 or BUFx3 and read 330.7 to 342.5 ps at SS.
export ECO_REPEATER_CROSS_CELL = BUFx12f_ASAP7_75t_L
# The last round (make top-eco-final, step slewvt): a signal net over 300 ps at a load at SS, 20 ps
# inside the slew limit, gets its driver and its driver's slowest input driver on the fastest
# threshold voltage of their footprint. The first round's reroute left one pin at 320.5 ps and 15
# nets between 300 and 313 ps, mostly repeater stretches across a lane (runs/seventh_pass.rst).
export ECO_SLEW_VT_PS = 300
# and a clock net whose sink reads over 60 ps at SS gets a faster driver (step clockvt): a long clock
# wire reads almost as much at typical, where the limit is 60 ps (u_tsens_if.enable_q, 63.4 ps at
# SS in the flow's extraction and 60.6 ps at TT in sign-off's after the first round).
export ECO_CLOCK_VT_PS = 60
# and any endpoint under 2 ps of hold gets its launching flop on a slower threshold voltage (step
# holdvt), unless that flop's output has under 50 ps of setup slack: L to R on the launching SDFHx1
# gave the lane inputs 6.3 to 7.0 ps (runs/diagnostics_eighth_pass.txt). The lane inputs get no margin
# of their own (step lanehold): the lanes' views carry the derates that flat timing applies inside
# the lane, which at release 1.0 took 10.4 to 13.2 ps of hold at their inputs at FF and needed a
# 15 ps margin (runs/diagnostics_ninth_pass.txt).
export ECO_HOLD_VT_PS = 2
export ECO_HOLD_VT_SETUP_PS = 50
# setupvt: an endpoint under 5 ps of setup gets its path's cells on a faster threshold voltage
# where their outputs keep 15 ps of hold, as in the lane's last round
export ECO_SETUP_VT_PS = 5
export ECO_SETUP_VT_HOLD_PS = 15
# The first round routes the whole top again from the guides (flow/scripts/eco.tcl): routed
# incrementally in the fifth and sixth passes, it stopped on DRT-1231 at an untouched pin in every
# attempt, also after the wires of that pin's net were destroyed (runs/eco_top_sixth_pass.txt). The
# second round's few buffers are routed incrementally (the Makefile clears ECO_REROUTE there).
export ECO_REROUTE = all
# The gated branches of the top's tree spread over about 250 ps, and hold repair needs more buffers
# than the default share.
export CTS_MAX_BUFFER_PERCENT = 50
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf clusters of at most 12 registers within 25 um: with the tree builder's own choice (up to 30
# within 50 um) the routed leaf nets ran 85 to 110 um and their clock pins saw up to 164 ps at TT.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
# Tree nets over 70 ps at the slow corner are split (clock_trunk_top.tcl); sign-off's limit is
# 60 ps at typical, about 82 at slow.
export CLOCK_SPLIT_SLEW_PS = 70
# clk gets a trunk of placed buffers from its pin to a tap per sink group (hub, arm channel, three
# south-strip segments, clock gates apart) and to each lane's pin, found from the lane row; the
# tree builder works only below the taps, and the groups are balanced after it
# (clock_trunk_top.tcl, which also runs the shared parts of cts_pre.tcl and cts_post.tcl).
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/clock_trunk_top.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/clock_trunk_top.tcl
export CLOCK_TRUNK = clk
# Trunk repeaters every 60 um (at 100 um the root's net read 126 ps at the slow corner), groups balanced to within 10 ps in at most 8 rounds
export CLOCK_TRUNK_SPAN = 60
export CLOCK_TRUNK_TOLERANCE = 10
export CLOCK_TRUNK_ROUNDS = 8

# Routing: the clock tree was estimated on M5 (cts_pre.tcl), so its wires stay on M4 to M7.
export CLOCK_ROUTING_LAYERS = M4-M7
# Timing is repaired again after global routing. In the first pass, with the nets detouring round
# the lanes, that repair had done 6,000 of 32,666 nets after half an hour; with M7 open over the
# lanes it takes about 4 minutes for slew and a few seconds for setup.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_pre.tcl
# The global router sees M8 as its top layer, with no capacity, so that M7 stays open over the
# lanes (grt_pre.tcl); grt_post.tcl returns to M7 for detailed routing.
export GRT_EMPTY_TOP_LAYER = M8
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_post.tcl
# Detailed routing runs to the router's own end (no iteration cap); iteration 0 took 55 minutes on
# seven threads in the first pass and left 11,267 violations.

# Final report: M8 and M9 carry only the grid, and the platform gives them no resistance.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_rc.tcl
export GDS_ALLOW_EMPTY = fakeram.*|thermal_sensor
# The lanes' layout, from the routed lane (make lane-views copies it beside the views)
export ADDITIONAL_GDS = $(LANE_VIEWS)/re_lane.gds
