# Stand-in for ORFS's Makefile: the same step rules and stage targets, each step a stub
include $(DESIGN_CONFIG)
include $(FLOW_HOME)/scripts/variables.mk
include $(FLOW_HOME)/platforms/$(PLATFORM)/config.mk

export RESULTS_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export LOG_DIR = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export WORK_HOME

define do-step
$(RESULTS_DIR)/$(1).odb: $(2)
	$(SCRIPTS_DIR)/flow.sh $(1) $(3) $$^
endef

$(eval $(call do-step,1_synth,$(VERILOG_FILES) $(SDC_FILE) $(ADDITIONAL_LIBS),synth_odb))
$(eval $(call do-step,2_floorplan,$(RESULTS_DIR)/1_synth.odb,floorplan))
$(eval $(call do-step,3_place,$(RESULTS_DIR)/2_floorplan.odb $(POST_GLOBAL_PLACE_TCL),global_place))
$(eval $(call do-step,4_cts,$(RESULTS_DIR)/3_place.odb,cts))
$(eval $(call do-step,5_1_grt,$(RESULTS_DIR)/4_cts.odb,global_route))
$(eval $(call do-step,5_2_route,$(RESULTS_DIR)/5_1_grt.odb,detail_route))
$(eval $(call do-step,5_route,$(RESULTS_DIR)/5_2_route.odb,fillcell))
$(eval $(call do-step,6_final,$(RESULTS_DIR)/5_route.odb $(ADDITIONAL_GDS),final_report))

.PHONY: do-yosys synth floorplan place cts grt route finish
do-yosys:
	$(SCRIPTS_DIR)/synth.sh $(SYNTH_SCRIPT)

synth: $(RESULTS_DIR)/1_synth.odb
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
grt: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_route.odb
finish: $(RESULTS_DIR)/6_final.odb
