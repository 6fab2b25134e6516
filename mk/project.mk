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

ci: model-check reset-x bench bench-lane ci-flow
