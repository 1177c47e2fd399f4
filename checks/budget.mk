# ============================================================================
# budget.mk : cell budget of the netlist and the layout stages
# ============================================================================

BUDGET_NETLIST ?= $(or $(NETLIST),build/flow/synth/dce.v)
BUDGET_RESULTS ?= $(or $(ORFS_RESULTS),build/flow/orfs/results/asap7/dce/base)
BUDGET_STAGES  ?= 2_floorplan 3_place 4_cts 6_final
BUDGET_BUILD   ?= build/budget

.PHONY: cell-budget

# Reads what the last build left and builds nothing, so a missing netlist or
# DEF fails the target.
cell-budget:
	mkdir -p $(BUDGET_BUILD)
	python3 checks/cell_budget.py $(BUDGET_NETLIST) \
		$(foreach stage,$(BUDGET_STAGES),$(BUDGET_RESULTS)/$(stage).def) \
		--build $(BUDGET_BUILD) > $(BUDGET_BUILD)/cell_budget.txt; \
		status=$$?; cat $(BUDGET_BUILD)/cell_budget.txt; exit $$status
