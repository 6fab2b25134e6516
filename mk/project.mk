# Model, bench, own checks and CI (included by the Makefile)
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff_runs

.PHONY: model model-check bench bench-lane reset-x early ci ci-function ci-flow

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

# Continuous integration: function and coverage at both levels (mutants at the top), the lane's flow through
# global placement, then the early sign-off of both levels. Function and flow run side by side.
CI_LANE_RESULTS := $(BUILD)/re_lane_ci/results/asap7/re_lane/base

ci:
	$(MAKE) model-check
	$(MAKE) reset-x
	$(MAKE) -j 2 --output-sync=target ci-function ci-flow
	$(MAKE) ci-early

ci-function:
	$(SIGNOFF) run signoff/re_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/top_function
	$(SIGNOFF) run signoff/re_lane.toml --only lock,design,bench,coverage -j 6 --out $(SIGNOFF_OUT)/lane_function

# The top's early check reads its synthesised netlist, which needs the lane's views; in CI they come
# from the lane's globally placed database.
ci-flow:
	$(MAKE) lane-ci
	$(MAKE) lane-views LANE_RESULTS=$(CI_LANE_RESULTS) LANE_VIEW_SOURCE=3_3_place_gp
	$(MAKE) top-synth

ci-early:
	$(SIGNOFF) run signoff/re_lane.toml --early $(CI_LANE_RESULTS)/3_3_place_gp.odb -j 4 --out $(SIGNOFF_OUT)/lane_early
	$(SIGNOFF) run signoff/re_top.toml --early $(BUILD)/re_top/results/asap7/re_top/base/1_2_yosys.v -j 4 --out $(SIGNOFF_OUT)/top_early
