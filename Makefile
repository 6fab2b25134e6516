# Aktobe-RE build: both levels on OpenROAD-flow-scripts
FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
RTL_DIR ?= $(ROOT)/rtl
OPENROAD := $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad

# ORFS's own makefile is not safe to run in parallel, so it gets -j1 even under make ci's -j 2.
# Every run takes four threads. DFFHQx4 has no scan twin, so synthesis must not use it. The platform
# assigns DONT_USE_CELLS, so only make's command line can change the list.
THREADS := 4
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) \
       'DONT_USE_CELLS=$(DONT_USE)' RTL_DIR=$(RTL_DIR)

# LANE_WORK and TOP_WORK let a trial of a level run beside the build that a sign-off run is reading.
LANE_WORK ?= $(BUILD)/re_lane
LANE = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/re_lane/config.mk WORK_HOME=$(LANE_WORK)
TOP_WORK ?= $(BUILD)/re_top
TOP = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/re_top/config.mk WORK_HOME=$(TOP_WORK)
LANE_RESULTS := $(LANE_WORK)/results/asap7/re_lane/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/re_top/base
LANE_VIEWS ?= $(BUILD)/re_lane/views

# Stage keys (flow/stages.toml): a stage runs again only when the content of what it reads has
# changed since it last finished, and a redo removes its results and those of the stages after it.
# A fresh checkout is newer than every result, so the first make of a command moves the build's
# files forward to the present, in the order they had.
STAGE_KEYS = $(PYTHON) $(ROOT)/flow/stages.py --root $(ROOT) --build $(BUILD) --flow-home $(FLOW_HOME) \
             --work re_lane=$(LANE_WORK) --work re_top=$(TOP_WORK) --work project=$(BUILD) --path views=$(LANE_VIEWS)
# The + lets make -n show the plan and what each stage would run; stages.py then changes nothing.
STAGE_REBASE := $(if $(filter 0,$(MAKELEVEL)),--rebase)
STAGES_THROUGH = +$(STAGE_KEYS) --make '$(MAKE)' through $(STAGE_REBASE)

.PHONY: synth place lane-synth lane-floorplan lane-place lane-cts lane-route lane-gds lane-views lane-views-write \
        lane-redo lane-do top-do lane-eco top-eco lane-eco-stage lane-eco-first-run lane-eco-second-run \
        top-eco-stage top-eco-first-run top-eco-second-run \
        top-eco-final lane-eco-final lane-sdc top-synth top-floorplan top-place top-cts top-route top-gds top-redo top-sdc \
        stage-status check ci lane-ci pictures pictures-final clean

synth: lane-synth top-synth
place: lane-place top-place

# Lane
lane-synth:
	$(LANE) synth

lane-floorplan:
	$(LANE) floorplan

lane-place:
	$(LANE) place

lane-cts:
	$(LANE) cts

lane-route:
	$(LANE) route

# One ORFS target, as a stage of the keyed flow runs it: make lane-orfs-grt
lane-orfs-%:
	$(LANE) $*

top-orfs-%:
	$(TOP) $*

# Lane to GDS (6_final.gds) with the final reports and parasitics, each stage kept while its key holds
lane-gds:
	$(STAGES_THROUGH) re_lane finish

# The plan of every stage against its record, with nothing changed
stage-status:
	$(STAGE_KEYS) plan re_lane signoff-lane
	$(STAGE_KEYS) plan re_top signoff-top
	$(STAGE_KEYS) plan project own-checks
	$(STAGE_KEYS) plan project handoff

# After a change to the constraints: the synthesis database takes them in again, and every later
# stage reruns from the floorplan. The flow's synthesis step reads the copy that Yosys's step made.
lane-sdc:
	cp $(ROOT)/flow/re_lane/flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE) do-1_synth

top-sdc:
	cp $(ROOT)/flow/re_top/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP) do-1_synth

# Restart one stage of a level: make lane-redo STAGE=place
lane-redo:
	$(LANE) clean_$(STAGE) $(STAGE)

top-redo:
	$(TOP) clean_$(STAGE) $(STAGE)

# Run stages again from their saved inputs, whatever the files' dates (a fresh checkout is newer
# than every result): make lane-do STAGES="cts route finish gds"
lane-do:
	for stage in $(STAGES); do $(LANE) do-$$stage || exit 1; done

top-do:
	for stage in $(STAGES); do $(TOP) do-$$stage || exit 1; done

# ECO stage on a routed level (flow/scripts/eco.tcl): repairs with the final extraction, routes the
# touched nets and writes 5_route.odb; then make lane-do STAGES="finish gds" (or top-do).
lane-eco:
	$(LANE) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco

top-eco:
	$(TOP) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco

# The ECO stage of make signoff: one round of eco.tcl on the finished level; when it rerouted
# anything, the finish stage and the GDS are made again and the table (reports/.../eco.rpt) gets
# the extracted row after it.
# eco.tcl repairs and writes 5_route_eco_in.odb; eco_route.tcl routes it, a session an attempt.
# An attempt that stops with DRT-1231 adds the nets whose pins lost their access to
# eco_access.nets, and the next one starts afresh with their wires destroyed too; an attempt that
# fails without adding a net ends the stage. At most ECO_ROUTE_ATTEMPTS. The third argument names
# the attempts' logs (eco_route_N by default).
ECO_ROUTE_ATTEMPTS ?= 3
define eco_route
	if [ -f $(2)/5_route_eco_in.odb ]; then \
	  touch $(2)/eco_access.nets; attempt=1; \
	  while :; do \
	    named=$$(wc -l < $(2)/eco_access.nets); \
	    if $(1) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=$(or $(3),eco_route)_$$attempt \
	      ECO_ACCESS_NETS=$(2)/eco_access.nets; then break; fi; \
	    if [ $$(wc -l < $(2)/eco_access.nets) -le $$named ] || [ $$attempt -ge $(ECO_ROUTE_ATTEMPTS) ]; then \
	      echo "ECO route: attempt $$attempt failed; the routed database before the ECO stands." >&2; exit 1; fi; \
	    attempt=$$((attempt + 1)); \
	  done; \
	fi
endef
# Every ECO stage starts from the routed level that the flow made: the first run keeps a copy of it
# (5_route_eco_base.odb), and a later run on the same route puts it back and finishes it again, so
# that running the stage twice gives one ECO, not a second one on top of the first. A new route
# (5_3_fillcell.odb newer than the copy) makes a new copy.
define eco_base
	if [ -f $(2)/5_route_eco_base.odb ] && [ ! $(2)/5_3_fillcell.odb -nt $(2)/5_route_eco_base.odb ]; then \
	  echo "ECO: starting again from 5_route_eco_base.odb"; \
	  cp $(2)/5_route_eco_base.odb $(2)/5_route.odb && cp $(2)/5_route_eco_base.sdc $(2)/5_route.sdc && \
	  $(1) do-finish && $(1) do-gds; \
	else \
	  cp $(2)/5_route.odb $(2)/5_route_eco_base.odb && cp $(2)/5_route.sdc $(2)/5_route_eco_base.sdc; \
	fi
endef
LANE_REPORTS = $(LANE_WORK)/reports/asap7/re_lane/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/re_top/base

# Each level through its ECO stage, every stage kept while its key holds; the -run targets do the work.
# The ECO stage is two stages of the build: the first round (lane-eco-first, top-eco-first), and the
# second round with the last one (lane-eco-second, top-eco-second), so that a stop in the second
# round keeps the first.
lane-eco-stage:
	$(STAGES_THROUGH) re_lane lane-eco-second

top-eco-stage: $(LANE_VIEWS)/re_lane.lef
	$(STAGES_THROUGH) re_top top-eco-second

# The first round's result, kept in results/eco_first with the table so far; the second round starts
# from it, so that running that stage again gives one second round, not one on top of the other.
ECO_ROUND_FILES = 5_route.odb 5_route.sdc 6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.gds
define eco_keep_round
	rm -rf $(1)/eco_first && mkdir $(1)/eco_first && \
	for file in $(ECO_ROUND_FILES); do cp $(1)/$$file $(1)/eco_first/$$file || exit 1; done && \
	cp $(2)/eco.rpt $(1)/eco_first/eco.rpt
endef
define eco_resume_round
	if [ ! -f $(1)/eco_first/eco.rpt ]; then echo "ECO: the first round's result is missing ($(1)/eco_first)." >&2; exit 1; fi; \
	for file in $(ECO_ROUND_FILES); do cp -p $(1)/eco_first/$$file $(1)/$$file || exit 1; done && \
	cp $(1)/eco_first/eco.rpt $(2)/eco.rpt
endef

# One ECO round ($(1) the level's ORFS command, $(2) its results, $(3) the round's name, $(4) the
# name of its route logs, $(5) eco.tcl's settings): repair, route what changed, and when anything
# was routed, the finish stage, the GDS and the table's extracted row after it.
define eco_round
	rm -f $(2)/5_route_eco_in.odb $(2)/eco_access.nets
	$(1) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco$(if $(filter-out first,$(3)),_$(3)) \
	  ECO_TABLE_PREFIX="$(3): " $(5)
	$(call eco_route,$(1),$(2),$(4))
	if [ $(2)/5_route.odb -nt $(2)/6_final.odb ]; then \
	  $(1) do-finish && $(1) do-gds && \
	  $(1) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_after$(if $(filter-out first,$(3)),_$(3)) \
	    ECO_REPORT_ONLY=1 ECO_TABLE_PREFIX="$(3): "; \
	fi
endef

# The lane's ECO stage runs three rounds, as the top's does. The first splits slow clock nets and
# repairs slew, setup and hold (ECO_STEPS of config.mk), and routes the nets it changed and those
# beside the cells it moved. The second repairs hold (LANE_ECO_SECOND_STEPS) on the extraction of
# that routing and routes only what it touched: the first round times the nets it changes, the split
# clock nets among them, with wire-load models, and in the thirteenth pass its route left one SRAM
# data pin at -14.9 ps of hold at FF behind a split leaf. The last round, make lane-eco-final, swaps
# threshold voltages. The table's rows begin with "first:", "second:" and "final:".
LANE_ECO_SECOND_STEPS ?= hold
lane-eco-first-run:
	rm -f $(LANE_REPORTS)/eco.rpt
	$(call eco_base,$(LANE),$(LANE_RESULTS))
	$(call eco_round,$(LANE),$(LANE_RESULTS),first,eco_route)
	$(call eco_keep_round,$(LANE_RESULTS),$(LANE_REPORTS))

lane-eco-second-run:
	$(call eco_resume_round,$(LANE_RESULTS),$(LANE_REPORTS))
	$(call eco_round,$(LANE),$(LANE_RESULTS),second,eco_route_second,ECO_STEPS="$(LANE_ECO_SECOND_STEPS)")
	$(MAKE) lane-eco-final

# The lane's last ECO round, on the extraction of the second round's route: threshold-voltage swaps
# alone (LANE_ECO_FINAL_STEPS), so no cell moves and no wire changes; then the finish stage again.
LANE_ECO_FINAL_STEPS ?= clockvt holdvt setupvt
lane-eco-final:
	$(call eco_round,$(LANE),$(LANE_RESULTS),final,eco_route_final,ECO_STEPS="$(LANE_ECO_FINAL_STEPS)")
	cat $(LANE_REPORTS)/eco.rpt

# The top's ECO stage runs three rounds. The first splits slow clock nets and repairs slew and setup
# (ECO_STEPS of config.mk), and the whole top is routed again. The second adds repeaters and repairs
# hold (TOP_ECO_SECOND_STEPS) on the extraction of that routing, and routes only the nets that it
# touched. The last one, make top-eco-final, swaps threshold voltages where the second round's
# route left a miss. The table's rows begin with "first:", "second:" and "final:".
TOP_ECO_SECOND_STEPS ?= repeaters design hold
top-eco-first-run:
	rm -f $(TOP_REPORTS)/eco.rpt
	$(call eco_base,$(TOP),$(TOP_RESULTS))
	$(call eco_round,$(TOP),$(TOP_RESULTS),first,eco_route)
	$(call eco_keep_round,$(TOP_RESULTS),$(TOP_REPORTS))

top-eco-second-run:
	$(call eco_resume_round,$(TOP_RESULTS),$(TOP_REPORTS))
	$(call eco_round,$(TOP),$(TOP_RESULTS),second,eco_route_second,ECO_STEPS="$(TOP_ECO_SECOND_STEPS)" ECO_REROUTE=)
	$(MAKE) top-eco-final

# The top's last ECO round, on the extraction of the second round's route: threshold-voltage swaps
# alone (TOP_ECO_FINAL_STEPS), so no cell moves and no wire changes; then the finish stage again.
TOP_ECO_FINAL_STEPS ?= slewvt clockvt holdvt setupvt
top-eco-final: $(LANE_VIEWS)/re_lane.lef
	$(call eco_round,$(TOP),$(TOP_RESULTS),final,eco_route_final,ECO_STEPS="$(TOP_ECO_FINAL_STEPS)")
	cat $(TOP_REPORTS)/eco.rpt

# Lane views for the top, one session a corner, from the routed lane with its extracted parasitics
# (or from an earlier stage's database with estimated ones, as in CI). The routed lane's GDS goes
# beside them.
# The views are written beside the old ones and replace only those whose content changed, so that
# the top, whose synthesis reads the lane's Liberty, is not made again for views that are the same.
LANE_VIEW_SOURCE ?= 6_final
# The edge at the lanes' clock pins that the top's tree delivers: 18.2 to 18.7 ps at SS and 12.1 to
# 12.8 ps at FF (runs/lane_pin_clock_fifth_pass.txt, the top's tap buffers 3 um from each pin); the
# typical edge lies between them and was not measured. make lane-pin-clock reads it on the routed top.
LANE_VIEW_CLOCK_EDGE ?= slow:18.5 typical:15.5 fast:12.5
# Data input edges (ps) over which every view's check arcs are tabled; the lanes' inputs in the top
# see edges up to 389 ps at SS (the eleventh pass's ECO log, runs/eco_eleventh_pass.txt).
VIEW_INPUT_SLEWS ?= 5 10 20 40 80 160 320 640
lane-views:
	$(STAGES_THROUGH) re_lane lane-views

lane-views-write:
	rm -rf $(LANE_VIEWS)/new
	mkdir -p $(LANE_VIEWS)/new
	for corner in slow fast typical; do \
	  $(LANE) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl VIEW_CORNER=$$corner \
	    VIEW_SOURCE=$(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb VIEW_DIR=$(LANE_VIEWS)/new \
	    VIEW_SPEF=$(if $(filter 6_final,$(LANE_VIEW_SOURCE)),$(LANE_RESULTS)/6_final.spef) \
	    VIEW_SDC=$(ROOT)/constraints/re_lane_func.sdc 'VIEW_CLOCK_EDGE=$(LANE_VIEW_CLOCK_EDGE)' \
	    'VIEW_INPUT_SLEWS=$(VIEW_INPUT_SLEWS)' \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	if [ -f $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).gds ]; then cp $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).gds $(LANE_VIEWS)/new/re_lane.gds; fi
	for file in $(LANE_VIEWS)/new/*; do \
	  if cmp -s $$file $(LANE_VIEWS)/$$(basename $$file); then echo "lane-views: $$(basename $$file) unchanged"; \
	  else mv $$file $(LANE_VIEWS)/ && echo "lane-views: $$(basename $$file) written"; fi; \
	done
	rm -rf $(LANE_VIEWS)/new

# Built only when missing, so that the top never sets off a lane run of its own
$(LANE_VIEWS)/re_lane.lef:
	$(STAGES_THROUGH) re_lane lane-views

# Top. The lane's views are built when missing; after a lane change, run make lane-views.
top-synth: $(LANE_VIEWS)/re_lane.lef
	$(TOP) synth

top-floorplan: $(LANE_VIEWS)/re_lane.lef
	$(TOP) floorplan

top-place: $(LANE_VIEWS)/re_lane.lef
	$(TOP) place

top-cts: $(LANE_VIEWS)/re_lane.lef
	$(TOP) cts

# Through the route, and to GDS after the abstract refresh, each stage kept while its key holds
top-route: $(LANE_VIEWS)/re_lane.lef
	$(STAGES_THROUGH) re_top route

top-gds: $(LANE_VIEWS)/re_lane.lef
	$(STAGES_THROUGH) re_top finish

# Floorplan and scan targets of both placed levels
check:
	CHECK_LEVEL=re_lane CHECK_ODB=$(LANE_RESULTS)/3_place.odb CHECK_CONFIG=$(ROOT)/flow/re_lane/config.mk \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl
	CHECK_LEVEL=re_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(ROOT)/flow/re_top/config.mk \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl



# CI: the lane from a clean checkout through global placement, as fast as the flow goes (no timing
# repair at the floorplan, no timing- or routability-driven placement), then both checks.
LANE_CI = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/re_lane/config.mk WORK_HOME=$(BUILD)/re_lane_ci \
          GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1 REMOVE_ABC_BUFFERS=1
LANE_CI_ODB := $(BUILD)/re_lane_ci/results/asap7/re_lane/base/3_3_place_gp.odb

lane-ci:
	$(LANE_CI) synth
	$(LANE_CI) floorplan
	$(LANE_CI) 3_3_place_gp
	for mode in func shift; do \
	  $(LANE_CI) run RUN_SCRIPT=$(ROOT)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$mode \
	    CHECK_ODB=$(LANE_CI_ODB) CHECK_SDC=constraints/re_lane_$$mode.sdc CHECK_GRID_ONLY=1 || exit 1; \
	done
	CHECK_LEVEL=re_lane CHECK_ODB=$(LANE_CI_ODB) CHECK_CONFIG=$(ROOT)/flow/re_lane/config.mk \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

# Layout pictures for runs/
PICTURES := $(ROOT)/runs/re_lane_place.png $(ROOT)/runs/re_top_place.png
pictures: $(PICTURES)

# Make substitutes only the first % of a prerequisite, so each picture gets its own rule.
define picture_rule
$(ROOT)/runs/$(1)_$(2).png: $(BUILD)/$(1)/results/asap7/$(1)/base/$(3).odb
	PICTURE_ODB=$$< PICTURE_SHAPES=$(BUILD)/$(1)/picture_$(2).txt \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/flow/scripts/picture_dump.tcl
	klayout -zz -r $(ROOT)/flow/scripts/picture.py -rd shapes=$(BUILD)/$(1)/picture_$(2).txt -rd png=$$@
endef
$(eval $(call picture_rule,re_lane,place,3_place))
$(eval $(call picture_rule,re_top,place,3_place))
$(eval $(call picture_rule,re_lane,final,6_final))
$(eval $(call picture_rule,re_top,final,6_final))
FINAL_PICTURES := $(ROOT)/runs/re_lane_final.png $(ROOT)/runs/re_top_final.png
pictures-final: $(FINAL_PICTURES)

clean:
	rm -rf $(BUILD)/re_lane $(BUILD)/re_top $(BUILD)/re_lane_ci $(BUILD)/stage_keys

include $(ROOT)/mk/project.mk
