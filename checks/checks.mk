# ============================================================================
# checks.mk : project checks of power, clock insertion and scan
# ============================================================================

CHECKS_RESULTS ?= build/flow/orfs/results/asap7/dce/base
CHECKS_REPORTS ?= build/flow/orfs/reports/asap7/dce/base
CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 4

# The latest layout of the flow, and for insertion delay the latest one with
# a clock tree.
first_layout    = $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,$(1))))
LAYOUT_LATEST  ?= $(call first_layout,6_final.def 5_route.def 4_cts.def 3_place.def)
LAYOUT_TREE    ?= $(call first_layout,6_final.def 5_route.def 4_cts.def)
CHAIN_REPORT   ?= $(CHECKS_REPORTS)/scan_chains.rpt

# Traces of the power windows made beforehand, in place of a simulation
POWER_TRACES   ?=

.PHONY: checks power-ratios insertion-delay scan-flush hold-links

checks: power-ratios insertion-delay scan-flush

power-ratios:
	python3 checks/power_ratios.py $(or $(LAYOUT_LATEST),$(CHECKS_RESULTS)/6_final.def) \
		--build $(CHECKS_BUILD)/power --threads $(CHECKS_THREADS) $(if $(POWER_TRACES),--traces $(POWER_TRACES))

insertion-delay:
	python3 checks/insertion_delay.py $(or $(LAYOUT_TREE),$(CHECKS_RESULTS)/4_cts.def) \
		--build $(CHECKS_BUILD)/insertion --threads $(CHECKS_THREADS)

scan-flush:
	python3 checks/scan_flush.py $(or $(LAYOUT_LATEST),$(CHECKS_RESULTS)/6_final.def) $(CHAIN_REPORT) \
		--build $(CHECKS_BUILD)/scan --threads $(CHECKS_THREADS)

# Hold buffers by the pin they pad, and the clock gates and arrivals on each
# scan link, at FF in shift mode. A report for the run records, not a target.
hold-links:
	python3 checks/hold_links.py $(or $(LAYOUT_LATEST),$(CHECKS_RESULTS)/6_final.def) \
		--build $(CHECKS_BUILD)/hold --threads $(CHECKS_THREADS)
