# ============================================================================
# Makefile : DCE build, verification, layout and sign-off
# ============================================================================

SHELL := /bin/bash

BUILD   := build
PYTHON  ?= python3
SIGNOFF        := signoff run signoff/dce.toml
SIGNOFF_ECO    := signoff run signoff/dce_eco.toml
SIGNOFF_ERRORS := signoff run signoff/dce_eco_errors.toml

include tools/tools.mk
include tools/sim.mk
include tools/eqcheck.mk
include checks/checks.mk
include checks/budget.mk
include checks/handoff.mk
include eco/eco.mk
include tools/eco.mk
include tools/eco_views.mk
include checks/eco.mk
include eco/error_responses.mk
include tools/eco_errors.mk
include tools/eco_errors_views.mk
include checks/eco_errors.mk
include checks/mutant_proof.mk

.PHONY: all test ci model-test cases-check bench xcheck signoff-function \
        signoff-early signoff-placed floorplan-check layout-counts signoff release-signoff-run \
        release-checks eco-signoff-run eco-own-checks eco-function eco-errors-function \
        eco-errors-signoff-run eco-errors-own-checks eco-errors-picture clean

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

# The patched copy of release 1.1 and its bench
eco-function: eco-source
	$(SIGNOFF_ECO) --only lock,design,bench --out $(BUILD)/signoff/eco_function

# The patched copy of release 1.1.1 and its bench
eco-errors-function: eco-errors-source
	$(SIGNOFF_ERRORS) --only lock,design,bench --out $(BUILD)/signoff/eco_errors_function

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
# checks, the whole sign-off run and the project's own checks, for release
# 1.0, for the SRAM clock-gating ECO on it (release 1.1) and for the
# error-response ECO on release 1.1 (release 1.1.1).
# SIGNOFF_FLAGS=--release applies the release bars. Each step runs even when
# an earlier one fails, so one run shows every miss; the target fails if any
# step failed.
#
# Once release 1.0's layout and views stand, its sign-off run, its own
# checks, the ECO's own checks and the ECO's sign-off run go side by side.
# The ECO's workload traces and release 1.0's power figures are made once,
# by this make, before the ECO's two steps start: two makes of them at once
# wrote the same files and spoilt both, and a fault copied before they
# existed made them again and ran out of time.
#
# Release 1.1.1 starts from release 1.1's final database, and is built and
# signed off once the two earlier sign-off runs have ended, because no more
# than two whole runs fit at once in this machine's 47 GB. Its faults then
# copy a build folder that no other step is writing. Its traces and release
# 1.0's figures are made before its two steps, as for release 1.1.
signoff: final
	status=0; \
	$(MAKE) -o final views || status=1; \
	$(MAKE) --no-print-directory -o final -k -j 4 \
		release-signoff-run release-checks eco-signoff-run eco-own-checks || status=1; \
	$(MAKE) --no-print-directory -o final -k -j 4 \
		eco-errors-signoff-run eco-errors-own-checks || status=1; \
	exit $$status

release-signoff-run:
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dce

release-checks:
	status=0; \
	$(MAKE) handoff-checks || status=1; \
	$(MAKE) layout-counts || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) cell-budget || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) eqcheck || status=1; \
	exit $$status

eco-signoff-run: eco-synth eco-views eco-figures
	$(SIGNOFF_ECO) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dce_eco

eco-own-checks: eco-views eco-figures
	status=0; \
	$(MAKE) eco-handoff-checks || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	$(MAKE) eco-eqcheck || status=1; \
	exit $$status

eco-errors-signoff-run: eco-errors-synth eco-errors-views eco-errors-figures
	$(SIGNOFF_ERRORS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dce_eco_errors

eco-errors-own-checks: eco-errors-views eco-errors-figures
	status=0; \
	$(MAKE) eco-errors-handoff-checks || status=1; \
	$(MAKE) eco-errors-checks || status=1; \
	$(MAKE) eco-errors-xcheck || status=1; \
	$(MAKE) eco-errors-crossing || status=1; \
	$(MAKE) eco-errors-eqcheck || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# The README's picture of release 1.1.1, with the flops that it added marked.
# It writes the committed file, so a rebuilt layout shows as a change.
ERRORS_MARKS := ^u_seq\.copy_fill_|^u_config\.(done_gray_later|core_reset_reported_late)

eco-errors-picture: eco-errors-layout
	$(PYTHON) flow/picture.py $(ERRORS_RESULTS)/6_final.def doc/images/dce_eco_errors.png \
		--mark '$(ERRORS_MARKS)'

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test cases-check signoff-function eco-function eco-errors-function eco-errors-crossing place eqcheck signoff-early signoff-placed floorplan-check xcheck

test: ci

clean:
	rm -rf $(BUILD)/*
