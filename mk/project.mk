# Model, bench, own checks and CI (included by the Makefile)
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff_runs

.PHONY: model model-check bench bench-lane reset-x retimed-proofs early ci ci-function ci-flow

# Regenerate the tables package and the bench vectors
model:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_vectors.py

# Hand checks of the model, then the committed generated files must equal fresh ones
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_tables.py
	$(PYTHON) model/gen_vectors.py
	$(PYTHON) model/check_cases.py
	git diff --exit-code --stat -- rtl/re_tables_pkg.sv model/re_tables.py tests/cases

# Testbench on the RTL at both levels, through sign-off
bench:
	$(SIGNOFF) run signoff/re_top.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/top_function

bench-lane:
	$(SIGNOFF) run signoff/re_lane.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/lane_function

# Four-state reset simulation
reset-x:
	scripts/reset_x.sh

# Proofs behind the lane's [[retimed]] entries
retimed-proofs:
	scripts/retimed_proofs.sh

# Continuous integration: function and coverage at both levels (mutants at the top), the lane's flow through
# global placement, then the early sign-off of both levels. Function and flow run side by side.
CI_LANE_RESULTS := $(BUILD)/re_lane_ci/results/asap7/re_lane/base

ci:
	$(MAKE) stage-keys-selftest
	$(MAKE) fold-view-selftest
	$(MAKE) boundary-timing-selftest
	$(MAKE) model-check
	$(MAKE) reset-x
	$(MAKE) retimed-proofs
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow
	$(MAKE) ci-early

ci-function:
	$(SIGNOFF) run signoff/re_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/top_function
	$(SIGNOFF) run signoff/re_lane.toml --only lock,design,bench,coverage -j 6 --out $(SIGNOFF_OUT)/lane_function

# The top's early check reads its synthesised netlist, which needs the lane's views; in CI they come
# from the lane's globally placed database, written directly rather than as a stage of the build.
ci-flow:
	$(MAKE) lane-ci
	$(MAKE) lane-views-write LANE_RESULTS=$(CI_LANE_RESULTS) LANE_VIEW_SOURCE=3_3_place_gp
	$(MAKE) top-synth

# The stage keys on a build of stub stages in /tmp (tests/cases/stage_keys): the good flow must
# pass, and each broken copy of flow/stages.py must fail the check it names.
stage-keys-selftest:
	$(PYTHON) flow/stages_selftest.py

# The derate fold of the timing views on its own inputs (tests/cases/view_fold)
fold-view-selftest:
	scripts/fold_view_selftest.sh $(BUILD)/fold_view_selftest

ci-early:
	$(SIGNOFF) run signoff/re_lane.toml --early $(CI_LANE_RESULTS)/3_3_place_gp.odb -j 4 --out $(SIGNOFF_OUT)/lane_early
	$(SIGNOFF) run signoff/re_top.toml --early $(BUILD)/re_top/results/asap7/re_top/base/1_2_yosys.v -j 4 --out $(SIGNOFF_OUT)/top_early

# Own checks on the final netlists and layouts
.PHONY: scan-shift scan-shift-selftest flat-timing flat-timing-selftest check-final clock-report clock-nets lane-pin-clock boundary-timing sensor-ir signoff signoff-lane signoff-top \
        signoff-lane-run signoff-top-run release top-abstract top-abstract-run top-abstract-selftest eco-selftest \
        own-checks own-checks-run stage-keys-selftest fold-view-selftest boundary-timing-selftest \
        view-budget view-budget-selftest

scan-shift:
	$(PYTHON) scripts/scan_shift.py --full --jobs $(THREADS)

scan-shift-selftest:
	$(PYTHON) scripts/scan_shift.py --selftest

# Reads the parasitics of the whole sign-off runs (build/signoff/re_lane and re_top)
flat-timing:
	scripts/flat_timing.sh $(BUILD)/flat_timing

# Bad inputs for flat-timing: missing and truncated SPEF, the lane's module renamed, scan_en released
# in func, a scan input into a D pin (tests/cases/flat_timing)
flat-timing-selftest:
	scripts/flat_timing_selftest.sh $(BUILD)/flat_timing_selftest

# Every level from the committed files to GDS, the sign-off command on each, then the own checks.
# Each stage is kept while its key holds (flow/stages.toml); a sign-off run or the own checks are
# kept only after a pass. A failing step does not stop the later ones; the target fails at the end
# if any did.
# An ECO stage that cannot route leaves the finished level as it was; sign-off then judges that,
# and the target still fails.
# SIGNOFF_RELEASE=1 (make release) makes each level's sign-off two whole runs: one with --record,
# which writes the level's figures to runs/signoff.csv, then the release run (--release), whose
# record check compares its figures with them. signoff refuses --record in a release run.
# SIGNOFF_RECORD=1 makes it one whole run with --record.
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD ?=
SIGNOFF_LANE_JOBS ?= 8
signoff-lane:
	$(STAGES_THROUGH) re_lane signoff-lane

signoff-top: $(LANE_VIEWS)/re_lane.lef
	$(STAGES_THROUGH) re_top signoff-top

signoff-lane-run:
	$(SIGNOFF) run signoff/re_lane.toml -j $(SIGNOFF_LANE_JOBS) $(if $(SIGNOFF_RELEASE)$(SIGNOFF_RECORD),--record)
	$(if $(SIGNOFF_RELEASE),$(SIGNOFF) run signoff/re_lane.toml -j $(SIGNOFF_LANE_JOBS) --release)

# Nothing else runs beside the top's sign-off, so it takes the machine's cores.
SIGNOFF_TOP_JOBS ?= 14
signoff-top-run:
	$(SIGNOFF) run signoff/re_top.toml -j $(SIGNOFF_TOP_JOBS) $(if $(SIGNOFF_RELEASE)$(SIGNOFF_RECORD),--record)
	$(if $(SIGNOFF_RELEASE),$(SIGNOFF) run signoff/re_top.toml -j $(SIGNOFF_TOP_JOBS) --release)

# The lane's sign-off needs nothing of the top, so it runs beside the top's stages on four cores,
# with its output in its own log, printed once the top is done.
SIGNOFF_LANE_LOG = $(BUILD)/signoff_lane.log
signoff:
	$(STAGE_KEYS) rebase
	status=0; lane=; \
	if $(MAKE) lane-views; then \
	  echo "signoff: the lane's sign-off runs beside the top, output in $(SIGNOFF_LANE_LOG)"; \
	  $(MAKE) signoff-lane SIGNOFF_LANE_JOBS=4 > $(SIGNOFF_LANE_LOG) 2>&1 & lane=$$!; \
	else \
	  status=1; \
	fi; \
	$(MAKE) signoff-top || status=1; \
	if [ -n "$$lane" ]; then \
	  wait $$lane || status=1; \
	  echo "signoff: the lane's sign-off ($(SIGNOFF_LANE_LOG)):"; \
	  cat $(SIGNOFF_LANE_LOG); \
	fi; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The whole sign-off build with a recording run and a release run of each level, then the hand-off
# and the view budget check, from a clean tree. The recording runs write runs/signoff.csv, the one
# file that may change before the manifest.
RELEASE_TREE = $(BUILD)/release_tree_start
release:
	$(ROOT)/flow/tree_state.sh start $(RELEASE_TREE) --clean
	status=0; \
	$(MAKE) signoff SIGNOFF_RELEASE=1 || status=1; \
	$(MAKE) handoff TREE_START=$(RELEASE_TREE) || status=1; \
	$(MAKE) view-budget || status=1; \
	exit $$status

# Each level's hand-off views under the specification's port budgets against the level's own timing
# on its routed database, each port group's setup at SS and hold at FF within 2 ps
# (scripts/view_budget_check.sh); after make handoff. The self-test runs the check's bad inputs on
# the lane's slow view.
VIEW_BUDGET_OUT = $(BUILD)/view_budget
view-budget:
	status=0; \
	for level in re_lane re_top; do \
	  for pair in SS:ss FF:ff; do \
	    VIEW_BUDGET_THREADS=4 $(ROOT)/scripts/view_budget_check.sh $$level $${pair%:*} \
	      $(HANDOFF)/$$level/$${level}_$${pair#*:}.lib $(VIEW_BUDGET_OUT)/$${level}_$${pair%:*} || status=1; \
	  done; \
	done; \
	exit $$status

view-budget-selftest:
	VIEW_BUDGET_THREADS=4 $(ROOT)/tests/cases/view_budget/selftest.sh re_lane SS $(HANDOFF)/re_lane/re_lane_ss.lib \
	  $(VIEW_BUDGET_OUT)/selftest

# The top's routed database takes the lane's shipped abstract when only its obstructions differ
# (a top built on the lane's tree-stage views); the finish stage then runs again. It reads the
# routed database, so make signoff routes the top first: from a clean checkout there is none.
top-abstract: $(LANE_VIEWS)/re_lane.lef
	$(STAGES_THROUGH) re_top top-abstract

top-abstract-run:
	$(OPENROAD) -python -no_init -no_splash -exit $(ROOT)/flow/scripts/refresh_abstract.py \
	  $(TOP_RESULTS)/5_route.odb $(LANE_VIEWS)/re_lane.lef re_lane

# A pin moved in a copy of the lane's abstract must stop the refresh.
top-abstract-selftest: $(LANE_VIEWS)/re_lane.lef
	mkdir -p $(BUILD)/abstract_selftest
	sed '0,/RECT  *\([0-9.]*\) /s//RECT  0.000 /' $(LANE_VIEWS)/re_lane.lef > $(BUILD)/abstract_selftest/re_lane.lef
	! cmp -s $(LANE_VIEWS)/re_lane.lef $(BUILD)/abstract_selftest/re_lane.lef
	cp $(TOP_RESULTS)/5_route.odb $(BUILD)/abstract_selftest/5_route.odb
	! $(OPENROAD) -python -no_init -no_splash -exit $(ROOT)/flow/scripts/refresh_abstract.py \
	  $(BUILD)/abstract_selftest/5_route.odb $(BUILD)/abstract_selftest/re_lane.lef re_lane

# The lane's placement utilisation (54%) is judged on its placed database, the routed figure beside it.
check-final:
	CHECK_LEVEL=re_lane CHECK_ODB=$(LANE_RESULTS)/3_place.odb CHECK_CONFIG=$(ROOT)/flow/re_lane/config.mk \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl
	CHECK_LEVEL=re_lane CHECK_ODB=$(LANE_RESULTS)/6_final.odb \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/scripts/check_final.tcl
	CHECK_LEVEL=re_top CHECK_ODB=$(TOP_RESULTS)/6_final.odb \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(ROOT)/scripts/check_final.tcl

# Insertion delay and skew of each level, one corner a session
clock-report:
	for corner in slow fast; do \
	  $(LANE) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl CLOCK_LEVEL=re_lane CLOCK_CORNER=$$corner \
	    CLOCK_ODB=$(LANE_RESULTS)/6_final.odb CLOCK_SPEF=$(LANE_RESULTS)/6_final.spef \
	    RUN_LOG_NAME_STEM=clock_report_$$corner || exit 1; \
	  $(TOP) run RUN_SCRIPT=$(ROOT)/scripts/clock_report.tcl CLOCK_LEVEL=re_top CLOCK_CORNER=$$corner \
	    CLOCK_ODB=$(TOP_RESULTS)/6_final.odb CLOCK_SPEF=$(TOP_RESULTS)/6_final.spef \
	    RUN_LOG_NAME_STEM=clock_report_$$corner || exit 1; \
	done

# Slowest clock nets of the top at the slow corner, from its routed database or an earlier stage
# (make clock-nets CLOCK_STAGE=4_cts)
CLOCK_STAGE ?= 6_final
clock-nets:
	$(TOP) run RUN_SCRIPT=$(ROOT)/scripts/clock_nets.tcl CLOCK_ODB=$(TOP_RESULTS)/$(CLOCK_STAGE).odb \
	  CLOCK_SDC=$(ROOT)/constraints/re_top_func.sdc CLOCK_NETS_SHOWN=12 \
	  CLOCK_SPEF=$(if $(filter 6_final,$(CLOCK_STAGE)),$(TOP_RESULTS)/6_final.spef) RUN_LOG_NAME_STEM=clock_nets_$(CLOCK_STAGE)

# Clock arrival and transition at each lane's clock pin of the routed top, one corner a session
lane-pin-clock:
	for corner in slow fast; do \
	  $(TOP) run RUN_SCRIPT=$(ROOT)/scripts/lane_pin_clock.tcl CLOCK_CORNER=$$corner \
	    CLOCK_ODB=$(TOP_RESULTS)/6_final.odb CLOCK_SPEF=$(TOP_RESULTS)/6_final.spef \
	    'VIEW_CLOCK_EDGE=$(LANE_VIEW_CLOCK_EDGE)' RUN_LOG_NAME_STEM=lane_pin_clock_$$corner || exit 1; \
	done

# The top's own timing at every lane pin, against the lanes' views as sign-off reads them, set
# against flat timing's (make flat-timing first): setup at SS and hold at FF within 2 ps, in func
# and shift.
boundary-timing:
	FLAT_LANES=view scripts/flat_timing.sh $(BUILD)/boundary_views
	$(PYTHON) scripts/boundary_compare.py $(BUILD)/flat_timing $(BUILD)/boundary_views

# A lane pin 3 ps off, and one missing, must fail the comparison (tests/cases/boundary)
boundary-timing-selftest:
	$(PYTHON) scripts/boundary_compare.py tests/cases/boundary/flat tests/cases/boundary/views_good --runs func_SS func_FF
	! $(PYTHON) scripts/boundary_compare.py tests/cases/boundary/flat tests/cases/boundary/views_over --runs func_SS func_FF
	! $(PYTHON) scripts/boundary_compare.py tests/cases/boundary/flat tests/cases/boundary/views_missing --runs func_SS func_FF
	! $(PYTHON) scripts/boundary_compare.py tests/cases/boundary/flat tests/cases/boundary/views_noref --runs func_SS func_FF

# Static drop at the sensor's supply pins, from the top's whole sign-off run
sensor-ir:
	$(PYTHON) scripts/sensor_pin_ir.py $(BUILD)/signoff/re_top/ir

# The repeaters step's chain check (FLW-0998) on the routed lane, in a copy of its final database:
# a dry run with a low threshold and a short spacing, so that chains of several repeaters are
# built and some stretches cross the SRAM columns (FLW-1061 counts them), must pass; the same with
# the chain inserted from the load end (the order that ran chains backwards) must stop with
# FLW-0998.
ECO_SELFTEST := $(BUILD)/eco_selftest
ECO_SELFTEST_RUN = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/re_lane/config.mk WORK_HOME=$(ECO_SELFTEST)/$(1) \
  run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=eco_selftest ECO_DRY=1 ECO_STEPS=repeaters \
  ECO_REPEATER_SLEW_PS=100 ECO_REPEATER_UM=20 ECO_REPEATER_CELL=BUFx4f_ASAP7_75t_L \
  ECO_REPEATER_CROSS_CELL=BUFx12f_ASAP7_75t_L
eco-selftest:
	rm -rf $(ECO_SELFTEST)
	for case in good bad; do \
	  mkdir -p $(ECO_SELFTEST)/$$case/results/asap7/re_lane/base && \
	  cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.sdc $(LANE_RESULTS)/6_final.spef \
	    $(ECO_SELFTEST)/$$case/results/asap7/re_lane/base/ || exit 1; \
	done
	cp $(ROOT)/flow/scripts/clock_split.tcl $(ECO_SELFTEST)/
	sed 's/^    for {set i 0} {$$i < \[llength $$placed\]} {incr i} {$$/    for {set i [expr {[llength $$placed] - 1}]} {$$i >= 0} {incr i -1} {/' \
	  $(ROOT)/flow/scripts/eco.tcl > $(ECO_SELFTEST)/eco_load_end.tcl
	! cmp -s $(ROOT)/flow/scripts/eco.tcl $(ECO_SELFTEST)/eco_load_end.tcl
	$(call ECO_SELFTEST_RUN,good,$(ROOT)/flow/scripts/eco.tcl)
	grep -h "FLW-0997" $(ECO_SELFTEST)/good/logs/asap7/re_lane/base/eco_selftest.log
	grep -h -E "FLW-1061\] ECO: [1-9][0-9]* stretches" $(ECO_SELFTEST)/good/logs/asap7/re_lane/base/eco_selftest.log
	! grep -h "FLW-0998" $(ECO_SELFTEST)/good/logs/asap7/re_lane/base/eco_selftest.log
	! $(call ECO_SELFTEST_RUN,bad,$(ECO_SELFTEST)/eco_load_end.tcl)
	grep -h "FLW-0998" $(ECO_SELFTEST)/bad/logs/asap7/re_lane/base/eco_selftest.log

own-checks:
	$(STAGES_THROUGH) project own-checks

own-checks-run:
	status=0; \
	for check in reset-x scan-shift flat-timing boundary-timing check-final clock-report sensor-ir; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

include $(ROOT)/mk/handoff.mk
