# Hand-off views of both levels and the sensor, from the final databases in build/ (included by mk/project.mk)
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF)/logs
LANE_LOGS := $(subst /results/,/logs/,$(LANE_RESULTS))
TOP_LOGS := $(subst /results/,/logs/,$(TOP_RESULTS))

.PHONY: handoff handoff-run handoff-lane handoff-top handoff-sensor handoff-manifest

# The tree is recorded as the hand-off starts (or as make release starts, which passes TREE_START),
# and the manifest says clean only if it was clean then and nothing but runs/signoff.csv changed
# since. The views are a stage (flow/stages.toml), kept while their key holds; the manifest is
# written every time.
TREE_START ?=
HANDOFF_TREE = $(or $(TREE_START),$(BUILD)/handoff_tree_start)
handoff:
	$(if $(TREE_START),,$(ROOT)/flow/tree_state.sh start $(HANDOFF_TREE))
	$(STAGES_THROUGH) project handoff
	$(MAKE) handoff-manifest TREE_START=$(HANDOFF_TREE)

# One level after the other, so that no more than one openroad session of four threads runs.
handoff-run:
	rm -rf $(HANDOFF)
	$(MAKE) handoff-lane
	$(MAKE) handoff-top
	$(MAKE) handoff-sensor

# A level's views: $(1) design, $(2) results, $(3) stage logs, $(4) the ORFS command's variable,
# $(5) the SDC for the timing views, $(6) a variable of further ORFS arguments, $(7) further inputs,
# $(8) a variable naming the macro views that a corner reads (by the shell's corner and name).
# The views are timed from the edge that the specification's port driver (the driving cell of the
# level's functional SDC) gives at the clock port, which a probe session measures on the database.
# Every file written gets a row for the manifest: file, database, stage log, other inputs, how it was written.
# The kit has one set of extraction rules, so the flow's single SPEF serves SS, TT and FF alike.
define handoff_level
	@for input in $(2)/6_final.odb $(2)/6_final.spef $(2)/6_final.gds $(2)/6_1_merged.gds $(2)/6_final.v \
	    $(3)/6_report.log $(3)/6_1_merge.log $(ROOT)/constraints/$(1)_func.sdc \
	    $(ROOT)/constraints/$(1)_shift.sdc $(5) $(ROOT)/flow/scripts/write_views.tcl $(7); do \
	  if [ ! -s $$input ]; then echo "handoff: $(1) needs $$input, which is missing or empty" >&2; exit 1; fi; \
	done
	@for pair in 6_final.odb:6_report.log 6_final.spef:6_report.log 6_final.v:6_report.log 6_1_merged.gds:6_1_merge.log; do \
	  if [ $(3)/$${pair#*:} -ot $(2)/$${pair%:*} ]; then \
	    echo "handoff: $(2)/$${pair%:*} is newer than its stage log $(3)/$${pair#*:}" >&2; exit 1; \
	  fi; \
	done
	@cmp -s $(2)/6_1_merged.gds $(2)/6_final.gds || \
	  { echo "handoff: $(2)/6_final.gds is not the merge step's 6_1_merged.gds" >&2; exit 1; }
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1) $(HANDOFF_WORK)/$(1).rows
	mkdir -p $(HANDOFF)/$(1)/constraints $(HANDOFF_LOGS)/$(1) $(HANDOFF_WORK)

	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	printf '%s\n' "$(1)/$(1).gds,$(2)/6_final.odb,$(3)/6_1_merge.log,,copy of $(2)/6_final.gds" \
	  "$(1)/$(1).v,$(2)/6_final.odb,$(3)/6_report.log,,copy of $(2)/6_final.v" \
	  "$(1)/$(1).spef,$(2)/6_final.odb,$(3)/6_report.log,,copy of $(2)/6_final.spef (the one extraction corner for SS TT and FF)" \
	  >> $(HANDOFF_WORK)/$(1).rows

	for pair in slow:ss typical:tt fast:ff; do \
	  corner=$${pair%:*}; name=$${pair#*:}; \
	  $($(4)) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl VIEW_CORNER=$$corner \
	    VIEW_SOURCE=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef VIEW_SDC=$(5) \
	    VIEW_CLOCK_EDGE=sdc VIEW_EDGE_SDC=$(ROOT)/constraints/$(1)_func.sdc 'VIEW_INPUT_SLEWS=$(VIEW_INPUT_SLEWS)' \
	    VIEW_DIR=$(HANDOFF)/$(1) LOG_DIR=$(HANDOFF_LOGS)/$(1) RUN_LOG_NAME_STEM=views_$$corner $($(6)) || exit 1; \
	  sed -e "1s/^library ($(1)_$$corner)/library ($(1)_$$name)/" $(HANDOFF)/$(1)/$(1)_$$corner.lib \
	    > $(HANDOFF)/$(1)/$(1)_$$name.lib || exit 1; \
	  rm $(HANDOFF)/$(1)/$(1)_$$corner.lib; \
	  if ! head -1 $(HANDOFF)/$(1)/$(1)_$$name.lib | grep -q "^library ($(1)_$$name)"; then \
	    echo "handoff: $(1)_$$name.lib does not open with library ($(1)_$$name)" >&2; exit 1; \
	  fi; \
	  printf '%s\n' "$(1)/$(1)_$$name.lib,$(2)/6_final.odb,$(3)/6_report.log,$(strip $(2)/6_final.spef $(5) $($(8))),$(HANDOFF_LOGS)/$(1)/views_$$corner.log" \
	    >> $(HANDOFF_WORK)/$(1).rows; \
	done
	test -s $(HANDOFF)/$(1)/$(1).lef || { echo "handoff: write_views.tcl wrote no $(1).lef" >&2; exit 1; }
	printf '%s\n' "$(1)/$(1).lef,$(2)/6_final.odb,$(3)/6_report.log,,$(HANDOFF_LOGS)/$(1)/views_slow.log" \
	  >> $(HANDOFF_WORK)/$(1).rows

	# Mode constraints as committed, with the files that they source
	for mode in func shift; do \
	  cp $(ROOT)/constraints/$(1)_$$mode.sdc $(HANDOFF)/$(1)/ || exit 1; \
	  printf '%s\n' "$(1)/$(1)_$$mode.sdc,,,,copy of $(ROOT)/constraints/$(1)_$$mode.sdc" >> $(HANDOFF_WORK)/$(1).rows; \
	done
	cd $(ROOT) && sourced=$$(grep -ho 'constraints/[A-Za-z0-9_]*\.tcl' constraints/$(1)_func.sdc constraints/$(1)_shift.sdc | sort -u) && \
	  nested=$$(grep -ho 'constraints/[A-Za-z0-9_]*\.tcl' $$sourced /dev/null | sort -u) && \
	  for file in $$(printf '%s\n' $$sourced $$nested | sort -u); do \
	    cp $$file $(HANDOFF)/$(1)/constraints/ || exit 1; \
	    printf '%s\n' "$(1)/$$file,,,,copy of $(ROOT)/$$file" >> $(HANDOFF_WORK)/$(1).rows; \
	  done

	# Self-contained mode constraints, for a receiver without the sign-off helper that the committed
	# SDCs source. Each is read back by sta on the handed-off netlist, which must name every object.
	# The sensor's alarm has no clocked arc, so its exceptions draw warning 1554 (not a valid start
	# point) in every session, the flow's own included; that warning alone is let through.
	for mode in func shift; do \
	  corner=slow; name=ss; resolved=$(HANDOFF)/$(1)/$(1)_$${mode}_resolved.sdc; \
	  readback=$(HANDOFF_LOGS)/$(1)/readback_$$mode.log; \
	  $($(4)) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_resolved_sdc.tcl \
	    VIEW_SOURCE=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef VIEW_SDC=$(ROOT)/constraints/$(1)_$$mode.sdc \
	    RESOLVED_SDC=$$resolved RESOLVED_SDC_LIBS=$(HANDOFF_WORK)/$(1)_$${mode}_libs.txt \
	    LOG_DIR=$(HANDOFF_LOGS)/$(1) RUN_LOG_NAME_STEM=resolved_$$mode || exit 1; \
	  if grep -q '/opt/signoff\|^source ' $$resolved; then \
	    echo "handoff: $$resolved still sources a file" >&2; exit 1; \
	  fi; \
	  READBACK_LIBS=$(HANDOFF_WORK)/$(1)_$${mode}_libs.txt READBACK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    READBACK_DESIGN=$(1) READBACK_SDC=$$resolved \
	    sta -no_init -exit $(ROOT)/flow/scripts/check_resolved_sdc.tcl > $$readback 2>&1 || \
	    { echo "handoff: sta stopped reading $$resolved back (see $$readback)" >&2; exit 1; }; \
	  if ! tail -1 $$readback | grep -q '^readback: complete$$'; then \
	    echo "handoff: the read-back of $$resolved did not finish (see $$readback)" >&2; exit 1; \
	  fi; \
	  if sed -n '/^readback: reading /,$$p' $$readback | grep -E '^(Warning|Error)' | \
	      grep -v "^Warning 1554: .*'u_tsens/alarm' is not a valid start point\.$$"; then \
	    echo "handoff: $$resolved does not read back cleanly (see $$readback)" >&2; exit 1; \
	  fi; \
	  printf '%s\n' "$(1)/$(1)_$${mode}_resolved.sdc,$(2)/6_final.odb,$(3)/6_report.log,$(strip $(2)/6_final.spef $(ROOT)/constraints/$(1)_$$mode.sdc $($(8))),write_sdc after read_sdc of $(1)_$$mode.sdc with clock_tree_built 1 at the slow corner with the SPEF ($(HANDOFF_LOGS)/$(1)/resolved_$$mode.log) and read back by sta on $(1)/$(1).v ($$readback)" \
	    >> $(HANDOFF_WORK)/$(1).rows; \
	done
endef

handoff-lane:
	$(call handoff_level,re_lane,$(LANE_RESULTS),$(LANE_LOGS),LANE,$(ROOT)/constraints/re_lane_func.sdc,,)

# The top's functional SDC sets a driving cell on every input, which write_timing_model would add
# to every arc, so its views read a copy without that line. Its typical corner lists the lane's and
# the sensor's typical views.
HANDOFF_TOP_SDC := $(HANDOFF_WORK)/re_top_func_views.sdc
HANDOFF_TOP_ARGS = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(ROOT)/views/thermal_sensor_tt.lib $(LANE_VIEWS)/re_lane_typical.lib'
HANDOFF_TOP_VIEWS := $(foreach corner,slow typical fast,$(LANE_VIEWS)/re_lane_$(corner).lib) \
                     $(foreach corner,ss tt ff,$(ROOT)/views/thermal_sensor_$(corner).lib)
HANDOFF_TOP_MACROS = $(LANE_VIEWS)/re_lane_$${corner}.lib $(ROOT)/views/thermal_sensor_$${name}.lib

handoff-top:
	mkdir -p $(HANDOFF_WORK)
	test $$(grep -c '^set_driving_cell ' $(ROOT)/constraints/re_top_func.sdc) -eq 1 || \
	  { echo "handoff: constraints/re_top_func.sdc should set the driving cell on exactly one line" >&2; exit 1; }
	sed '/^set_driving_cell /d' $(ROOT)/constraints/re_top_func.sdc > $(HANDOFF_TOP_SDC)
	$(call handoff_level,re_top,$(TOP_RESULTS),$(TOP_LOGS),TOP,$(HANDOFF_TOP_SDC),HANDOFF_TOP_ARGS,$(HANDOFF_TOP_VIEWS),HANDOFF_TOP_MACROS)

# The sensor's views as committed, with their note
HANDOFF_SENSOR_FILES := views/thermal_sensor.lef views/thermal_sensor_ss.lib views/thermal_sensor_tt.lib \
                        views/thermal_sensor_ff.lib views/thermal_sensor.sv doc/sensor_views.rst

handoff-sensor:
	rm -rf $(HANDOFF)/thermal_sensor $(HANDOFF_WORK)/thermal_sensor.rows
	mkdir -p $(HANDOFF)/thermal_sensor $(HANDOFF_WORK)
	for file in $(HANDOFF_SENSOR_FILES); do \
	  if [ ! -s $(ROOT)/$$file ]; then echo "handoff: the sensor needs $(ROOT)/$$file, which is missing or empty" >&2; exit 1; fi; \
	  cp $(ROOT)/$$file $(HANDOFF)/thermal_sensor/ || exit 1; \
	  printf '%s\n' "thermal_sensor/$${file##*/},,,,copy of $(ROOT)/$$file" >> $(HANDOFF_WORK)/thermal_sensor.rows; \
	done

# Size, checksum and origin of every file handed off. Every file under the three folders must have
# exactly one row, and every row a file.
HANDOFF_PARTS := re_lane re_top thermal_sensor

handoff-manifest:
	rm -f $(HANDOFF)/MANIFEST.csv
	@for part in $(HANDOFF_PARTS); do \
	  if [ ! -s $(HANDOFF_WORK)/$$part.rows ]; then echo "handoff: nothing recorded for $$part; run make handoff" >&2; exit 1; fi; \
	done
	@cd $(HANDOFF) && listed=$$(cat $(addprefix $(HANDOFF_WORK)/,$(addsuffix .rows,$(HANDOFF_PARTS))) | cut -d, -f1 | sort) && \
	  found=$$(find $(HANDOFF_PARTS) -type f | sort) && \
	  if [ "$$listed" != "$$found" ]; then \
	    echo "handoff: the files written and the rows recorded differ:" >&2; \
	    printf '%s\n' "$$listed" > $(HANDOFF_WORK)/listed.txt; printf '%s\n' "$$found" > $(HANDOFF_WORK)/found.txt; \
	    diff $(HANDOFF_WORK)/listed.txt $(HANDOFF_WORK)/found.txt >&2; exit 1; \
	  fi
	state=$$($(ROOT)/flow/tree_state.sh check $(HANDOFF_TREE)) && commit=$${state% *} && tree=$${state#* } && \
	  echo "file,bytes,sha256,commit,tree,database,stage_log,other_inputs,written_by" > $(HANDOFF)/MANIFEST.tmp && \
	  cat $(addprefix $(HANDOFF_WORK)/,$(addsuffix .rows,$(HANDOFF_PARTS))) | \
	  while IFS=, read -r file database log inputs written; do \
	    bytes=$$(stat -c %s $(HANDOFF)/$$file) && sum=$$(sha256sum $(HANDOFF)/$$file | cut -d' ' -f1) || exit 1; \
	    echo "$$file,$$bytes,$$sum,$$commit,$$tree,$$database,$$log,$$inputs,$$written"; \
	  done >> $(HANDOFF)/MANIFEST.tmp
	mv $(HANDOFF)/MANIFEST.tmp $(HANDOFF)/MANIFEST.csv
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST.csv) - 1)) files listed in $(HANDOFF)/MANIFEST.csv"
