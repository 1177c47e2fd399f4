# ============================================================================
# eco_errors.mk : project checks of release 1.1.1
# ============================================================================

ERRORS_CHECKS_RESULTS ?= build/flow/orfs/results/asap7/dce/eco_errors
ERRORS_CHECKS_REPORTS ?= build/flow/orfs/reports/asap7/dce/eco_errors
ERRORS_CHECKS_BUILD   ?= build/eco_errors/checks

ERRORS_CHECKS_LAYOUT   = $(ERRORS_CHECKS_RESULTS)/6_final.def
ERRORS_CHECKS_TRACES   = $(ERRORS_CHECKS_BUILD)/traces

# The workload runs on the patched testbench, whose deadline for DONE
# allows the added done register (DCE Interface Specification, Section 3.2).
ERRORS_CHECKS_BENCH   ?= build/eco_errors/source/tb

.PHONY: eco-errors-checks eco-errors-traces eco-errors-layout-counts eco-errors-power-ratios \
        eco-errors-block-power eco-errors-macro-clock eco-errors-insertion-delay eco-errors-scan-flush \
        eco-errors-macro-pins eco-errors-figures

eco-errors-checks: eco-errors-layout-counts eco-errors-power-ratios eco-errors-block-power \
                   eco-errors-macro-clock eco-errors-insertion-delay eco-errors-scan-flush \
                   eco-errors-macro-pins

# ----------------------------------------------------------------------------
# Release 1.0 checks
# ----------------------------------------------------------------------------

eco-errors-layout-counts:
	python3 checks/layout_counts.py $(ERRORS_CHECKS_LAYOUT)

eco-errors-power-ratios: eco-errors-traces
	$(MAKE) --no-print-directory power-ratios CHECKS_RESULTS=$(ERRORS_CHECKS_RESULTS) \
		CHECKS_BUILD=$(ERRORS_CHECKS_BUILD) POWER_TRACES=$(ERRORS_CHECKS_TRACES)

eco-errors-insertion-delay:
	$(MAKE) --no-print-directory insertion-delay CHECKS_RESULTS=$(ERRORS_CHECKS_RESULTS) \
		CHECKS_BUILD=$(ERRORS_CHECKS_BUILD)

# The chains as this ECO leaves them, from its own chain report
eco-errors-scan-flush:
	$(MAKE) --no-print-directory scan-flush CHECKS_RESULTS=$(ERRORS_CHECKS_RESULTS) \
		CHECKS_BUILD=$(ERRORS_CHECKS_BUILD) CHAIN_REPORT=$(ERRORS_CHECKS_REPORTS)/scan_chains.rpt

# ----------------------------------------------------------------------------
# Release 1.1 checks
# ----------------------------------------------------------------------------

# Each macro clock pin against release 1.0 at SS, TT and FF
eco-errors-macro-pins:
	python3 checks/macro_clock_pins.py $(BASE_CHECKS_LAYOUT) $(ERRORS_CHECKS_LAYOUT) \
		--build $(ERRORS_CHECKS_BUILD)/macro_pins --threads $(CHECKS_THREADS)

eco-errors-traces: eco-errors-source
	python3 checks/workload_traces.py $(ERRORS_CHECKS_LAYOUT) --build $(ERRORS_CHECKS_TRACES) \
		--bench $(ERRORS_CHECKS_BENCH) --threads $(CHECKS_THREADS)

# The traces of release 1.1.1 and the figures of release 1.0, made once
# before the sign-off run and the own checks of release 1.1.1 start. A
# sign-off fault copies the build folder's small files as they stand when it
# starts, so a copy made before these exist simulates both layouts again.
eco-errors-figures: eco-errors-layout
	$(MAKE) --no-print-directory eco-errors-traces $(BASE_CHECKS_FIGURES)

eco-errors-block-power: eco-errors-traces $(BASE_CHECKS_FIGURES)
	python3 checks/block_power.py $(ERRORS_CHECKS_LAYOUT) --traces $(ERRORS_CHECKS_TRACES) \
		--build $(ERRORS_CHECKS_BUILD)/block_power --bench $(ERRORS_CHECKS_BENCH) --threads $(CHECKS_THREADS) \
		--reference $(BASE_CHECKS_FIGURES) --reference-def $(BASE_CHECKS_LAYOUT)

eco-errors-macro-clock: eco-errors-traces
	python3 checks/macro_clock.py $(ERRORS_CHECKS_LAYOUT) --traces $(ERRORS_CHECKS_TRACES) \
		--bench $(ERRORS_CHECKS_BENCH) --threads $(CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The checks of release 1.1's views, on those of release 1.1.1, whose
# abstract must still be able to replace release 1.0's at the top
ERRORS_HANDOFF_VIEWS ?= build/eco_errors/views
ERRORS_HANDOFF_DEF   ?= build/flow/orfs/results/asap7/dce/eco_errors/6_final.def
ERRORS_HANDOFF_BUILD ?= build/eco_errors/handoff
ERRORS_HANDOFF        = HANDOFF_VIEWS=$(ERRORS_HANDOFF_VIEWS) HANDOFF_DEF=$(ERRORS_HANDOFF_DEF) \
                        HANDOFF_BUILD=$(ERRORS_HANDOFF_BUILD)

.PHONY: eco-errors-handoff-checks eco-errors-handoff-shift-check eco-errors-handoff-lef-release-check

eco-errors-handoff-checks:
	status=0; \
	$(MAKE) --no-print-directory handoff-checks $(ERRORS_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-shift-check $(ERRORS_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-lef-release-check $(ERRORS_HANDOFF) || status=1; \
	exit $$status

eco-errors-handoff-shift-check:
	$(MAKE) --no-print-directory handoff-shift-check $(ERRORS_HANDOFF)

eco-errors-handoff-lef-release-check:
	$(MAKE) --no-print-directory handoff-lef-release-check $(ERRORS_HANDOFF)
