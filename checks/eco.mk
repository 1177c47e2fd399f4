# ============================================================================
# eco.mk : project checks of the SRAM clock gating ECO
# ============================================================================

ECO_CHECKS_RESULTS  ?= build/flow/orfs/results/asap7/dce/eco
ECO_CHECKS_BUILD    ?= build/eco/checks
BASE_CHECKS_RESULTS ?= build/flow/orfs/results/asap7/dce/base
BASE_CHECKS_REPORTS ?= build/flow/orfs/reports/asap7/dce/base

ECO_CHECKS_LAYOUT    = $(ECO_CHECKS_RESULTS)/6_final.def
ECO_CHECKS_TRACES    = $(ECO_CHECKS_BUILD)/traces
BASE_CHECKS_LAYOUT   = $(BASE_CHECKS_RESULTS)/6_final.def
BASE_CHECKS_TRACES   = $(ECO_CHECKS_BUILD)/base/traces
BASE_CHECKS_FIGURES  = $(ECO_CHECKS_BUILD)/base/block_power/block_power.json

.PHONY: eco-checks eco-traces eco-layout-counts eco-power-ratios eco-block-power eco-macro-clock \
        eco-insertion-delay eco-scan-flush eco-macro-pins eco-figures base-traces base-block-power \
        base-macro-clock

eco-checks: eco-layout-counts eco-power-ratios eco-block-power eco-macro-clock eco-insertion-delay eco-scan-flush \
            eco-macro-pins

# ----------------------------------------------------------------------------
# Release 1.0 checks on the ECO layout
# ----------------------------------------------------------------------------

eco-layout-counts:
	python3 checks/layout_counts.py $(ECO_CHECKS_LAYOUT)

eco-power-ratios: eco-traces
	$(MAKE) --no-print-directory power-ratios CHECKS_RESULTS=$(ECO_CHECKS_RESULTS) \
		CHECKS_BUILD=$(ECO_CHECKS_BUILD) POWER_TRACES=$(ECO_CHECKS_TRACES)

eco-insertion-delay:
	$(MAKE) --no-print-directory insertion-delay CHECKS_RESULTS=$(ECO_CHECKS_RESULTS) \
		CHECKS_BUILD=$(ECO_CHECKS_BUILD)

# The ECO adds no flop and leaves the chains as stitched, and its flow
# variant has no stitching report of its own, so release 1.0's is read.
eco-scan-flush:
	$(MAKE) --no-print-directory scan-flush CHECKS_RESULTS=$(ECO_CHECKS_RESULTS) \
		CHECKS_BUILD=$(ECO_CHECKS_BUILD) CHAIN_REPORT=$(BASE_CHECKS_REPORTS)/scan_chains.rpt

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------

# Each macro clock pin against release 1.0 at SS, TT and FF
eco-macro-pins:
	python3 checks/macro_clock_pins.py $(BASE_CHECKS_LAYOUT) $(ECO_CHECKS_LAYOUT) \
		--build $(ECO_CHECKS_BUILD)/macro_pins --threads $(CHECKS_THREADS)

# One gate-level workload serves the power ratios, the block power and the
# macro clock edges. It runs again only for a changed layout.
eco-traces:
	python3 checks/workload_traces.py $(ECO_CHECKS_LAYOUT) --build $(ECO_CHECKS_TRACES) \
		--threads $(CHECKS_THREADS)

# The ECO's traces and release 1.0's figures, made once before the ECO's
# sign-off run and its own checks start. A sign-off fault runs in a copy of
# the project that holds the build folder's small files as they stand when
# the fault starts, and the traces only where the fault names them, so a
# copy made before these exist simulates and extracts both layouts again.
eco-figures: eco-layout
	$(MAKE) --no-print-directory eco-traces $(BASE_CHECKS_FIGURES)

eco-block-power: eco-traces $(BASE_CHECKS_FIGURES)
	python3 checks/block_power.py $(ECO_CHECKS_LAYOUT) --traces $(ECO_CHECKS_TRACES) \
		--build $(ECO_CHECKS_BUILD)/block_power --threads $(CHECKS_THREADS) \
		--reference $(BASE_CHECKS_FIGURES) --reference-def $(BASE_CHECKS_LAYOUT)

eco-macro-clock: eco-traces
	python3 checks/macro_clock.py $(ECO_CHECKS_LAYOUT) --traces $(ECO_CHECKS_TRACES) \
		--threads $(CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Release 1.0 figures
# ----------------------------------------------------------------------------

base-traces:
	python3 checks/workload_traces.py $(BASE_CHECKS_LAYOUT) --build $(BASE_CHECKS_TRACES) \
		--threads $(CHECKS_THREADS)

# Release 1.0 clocks its macros in every cycle and is not held to the
# whole-block limits, so its figures are printed without a verdict. The
# full-load figure is all that the ECO is compared with. The figures carry
# the digest of their layout, which the ECO's check compares, so they are
# made only where they are missing.
$(BASE_CHECKS_FIGURES):
	$(MAKE) --no-print-directory base-traces
	python3 checks/block_power.py $(BASE_CHECKS_LAYOUT) --traces $(BASE_CHECKS_TRACES) \
		--build $(dir $@) --threads $(CHECKS_THREADS) --no-verdict

base-block-power:
	python3 checks/block_power.py $(BASE_CHECKS_LAYOUT) --traces $(BASE_CHECKS_TRACES) \
		--build $(dir $(BASE_CHECKS_FIGURES)) --threads $(CHECKS_THREADS) --no-verdict

base-macro-clock:
	python3 checks/macro_clock.py $(BASE_CHECKS_LAYOUT) --traces $(BASE_CHECKS_TRACES) \
		--threads $(CHECKS_THREADS)
