# Stand-in project for make stage-keys-selftest: a block and a top of stub stages, wired to
# flow/stages.py as the project's Makefile is
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
FLOW_HOME := $(abspath $(ROOT)/../orfs)
PYTHON ?= python3
THREADS := 4

ORFS = $(MAKE) -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile NUM_CORES=$(THREADS)
BLK_WORK ?= $(BUILD)/blk
TOP_WORK ?= $(BUILD)/top
BLK = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/blk/config.mk WORK_HOME=$(BLK_WORK)
TOP = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/top/config.mk WORK_HOME=$(TOP_WORK)
BLK_RESULTS = $(BLK_WORK)/results/fake/blk/base
VIEWS ?= $(BUILD)/blk/views

STAGE_KEYS = $(PYTHON) $(ROOT)/flow/stages.py --root $(ROOT) --build $(BUILD) --flow-home $(FLOW_HOME) \
             --work blk=$(BLK_WORK) --work top=$(TOP_WORK) --work project=$(BUILD) --path views=$(VIEWS)
STAGE_REBASE := $(if $(filter 0,$(MAKELEVEL)),--rebase)
STAGES_THROUGH = +$(STAGE_KEYS) --make '$(MAKE)' through $(STAGE_REBASE)

.PHONY: signoff signoff-blk signoff-top checks blk-views blk-eco-run blk-views-write signoff-blk-run \
        signoff-top-run checks-run

blk-orfs-%:
	$(BLK) $*

top-orfs-%:
	$(TOP) $*

blk-eco-run:
	$(ROOT)/flow/scripts/eco.sh $(BLK_RESULTS) $(BLK_WORK)/ran.log

# The top reads the block's Liberty from its synthesis, and its layout from its ECO stage.
blk-views-write:
	mkdir -p $(VIEWS)
	echo blk-views >> $(BLK_WORK)/ran.log
	cp $(BLK_RESULTS)/1_synth.odb $(VIEWS)/blk.lib.new
	cmp -s $(VIEWS)/blk.lib.new $(VIEWS)/blk.lib || cp $(VIEWS)/blk.lib.new $(VIEWS)/blk.lib
	cp $(BLK_RESULTS)/6_final.odb $(VIEWS)/blk.gds.new
	cmp -s $(VIEWS)/blk.gds.new $(VIEWS)/blk.gds || cp $(VIEWS)/blk.gds.new $(VIEWS)/blk.gds
	rm $(VIEWS)/*.new

signoff-blk-run:
	$(ROOT)/signoff/judge.sh blk $(BUILD)

signoff-top-run:
	$(ROOT)/signoff/judge.sh top $(BUILD)

checks-run:
	$(ROOT)/signoff/judge.sh checks $(BUILD)

blk-views:
	$(STAGES_THROUGH) blk blk-views

signoff-blk:
	$(STAGES_THROUGH) blk signoff-blk

signoff-top:
	$(STAGES_THROUGH) top signoff-top

checks:
	$(STAGES_THROUGH) project checks

signoff:
	$(STAGE_KEYS) rebase
	status=0; \
	$(MAKE) signoff-blk || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
