# ============================================================================
# Makefile: build, test and sign-off of the scene-cut detector
# ============================================================================
SHELL    := /bin/bash
PYTHON   ?= python3
THREADS  ?= 4
SIGNOFF  ?= signoff
CONFIG   := signoff/scd.toml

# --release or --record for the sign-off runs of make signoff and make eco
SIGNOFF_ARGS ?=

export THREADS

# The flow's Tcl stages read the ORFS platform through FLOW_HOME.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all cases cases-check bench mutants coverage early floorplan-check ci ci-function ci-place signoff signoff-frozen model-check

all: place

# ----------------------------------------------------------------------------
# Reference model and expected results
# ----------------------------------------------------------------------------
SCENARIOS := $(wildcard tests/cases/*.scn)
EXPECTED  := $(SCENARIOS:.scn=.exp)
HIST_BINS := $(shell sed -n 's/.*parameter int HIST_BINS *= *\([0-9]*\).*/\1/p' rtl/scd.sv)

cases: $(EXPECTED)

tests/cases/%.exp: tests/cases/%.scn model/scd.py model/scenes.py model/run_case.py rtl/scd.sv
	$(PYTHON) model/run_case.py --hist-bins $(HIST_BINS) $< -o $@

# The committed results must equal the model's, so a model change cannot
# land without them.
cases-check:
	@mkdir -p build/cases
	@for scenario in $(SCENARIOS); do \
	    name=$$(basename $$scenario .scn); \
	    $(PYTHON) model/run_case.py --hist-bins $(HIST_BINS) $$scenario -o build/cases/$$name.exp > /dev/null || exit 1; \
	    cmp -s build/cases/$$name.exp tests/cases/$$name.exp || { echo "tests/cases/$$name.exp differs from the model's"; exit 1; }; \
	done
	@echo "cases-check: $(words $(SCENARIOS)) expected results equal the model's"

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_4k.py

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------
bench: cases
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants: cases
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

coverage: cases
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------
include flow/flow.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
# The function checks and the flow through global placement run side by side.
ci:
	$(MAKE) -j2 ci-function ci-place

ci-function: cases-check kit-update-test
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci -j $(THREADS)

ci-place: $(SCD_BUILD)/5_2_stitch.odb
	$(MAKE) floorplan-check CHECK_DB=$(SCD_BUILD)/5_2_stitch.odb
	$(SIGNOFF) run $(CONFIG) --early $(SCD_BUILD)/5_2_stitch.odb -j $(THREADS)

early: $(SCD_BUILD)/5_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(SCD_BUILD)/5_place.odb -j $(THREADS)

include flow/checks.mk
include flow/eco.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every result from the committed files, the sign-off command with every
# check, and the project's own checks on the final layout, for the frozen
# design and then for its kit-update ECO. All of them run, and the target
# fails at the end where one failed.
FINAL_DB := $(SCD_BUILD)/6_final.odb

# Release 1.1 holds the clock skew at SS to 60 ps, below the specification's
# 80 ps, in both designs.
RELEASE_SKEW_LIMIT := 60

signoff:
	@status=0; \
	$(MAKE) signoff-frozen || status=1; \
	$(MAKE) eco || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: the frozen design or the ECO failed, see above"; fi; \
	exit $$status

signoff-frozen: gds views
	@status=0; \
	$(MAKE) bump-check || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) -j $(THREADS) --out build/signoff/scd || status=1; \
	$(MAKE) check-scan SCAN_DB=$(FINAL_DB) SCAN_DIR=build/check_scan_final SCAN_REPORT=$(SCD_BUILD)/reports/scan_chains_cts.txt || status=1; \
	$(MAKE) check-xprop || status=1; \
	$(MAKE) check-internal || status=1; \
	$(MAKE) cell-report CELL_DB=$(FINAL_DB) || status=1; \
	$(MAKE) clock-report CLOCK_SKEW_LIMIT=$(RELEASE_SKEW_LIMIT) || status=1; \
	$(MAKE) floorplan-check CHECK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) hold-margin || status=1; \
	$(MAKE) power-report || status=1; \
	$(MAKE) breakdown || status=1; \
	$(MAKE) eco-trial || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-frozen: some checks failed, see above"; fi; \
	exit $$status
