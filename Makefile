# ============================================================================
# Makefile : DCE build, verification, layout and sign-off
# ============================================================================

SHELL := /bin/bash

BUILD   := build
PYTHON  ?= python3
SIGNOFF := signoff run signoff/dce.toml

include tools/tools.mk
include tools/sim.mk
include tools/eqcheck.mk
include checks/checks.mk
include checks/budget.mk
include checks/handoff.mk

.PHONY: all test ci model-test cases-check bench xcheck signoff-function \
        signoff-early signoff-placed floorplan-check layout-counts signoff clean

all: place

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

# The committed cases must be exactly what the generator writes.
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --output $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

bench:
	$(MAKE) -f tb/run.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-early: place
	$(SIGNOFF) --early $(ORFS_RESULTS)/3_place.def --out $(BUILD)/signoff/early

# Macro legality, supply connections and taps of the placed design
signoff-placed: place
	$(SIGNOFF) -D stage=3_place --only placement,macros,grid --out $(BUILD)/signoff/placed

floorplan-check: place
	$(PYTHON) flow/check_floorplan.py $(ORFS_RESULTS)/3_place.def flow/config.mk

layout-counts:
	$(PYTHON) checks/layout_counts.py $(ORFS_RESULTS)/6_final.def

# Every level from a clean checkout to GDS, the hand-off views and their
# checks, the whole sign-off run and the project's own checks.
# SIGNOFF_FLAGS=--release applies the release bars. Each step runs even when an
# earlier one fails, so one run shows every miss; the target fails if any
# step failed.
signoff: final
	status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) handoff-checks || status=1; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dce || status=1; \
	$(MAKE) layout-counts || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) cell-budget || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) eqcheck || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test cases-check signoff-function place eqcheck signoff-early signoff-placed floorplan-check xcheck

test: ci

clean:
	rm -rf $(BUILD)/*
