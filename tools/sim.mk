# ============================================================================
# sim.mk : four-state power-on check with the simulator
# ============================================================================

SIM_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
XCHECK_DIR := $(SIM_ROOT)/build/xcheck

XCHECK_FILES := $(SIM_ROOT)/tb/dce_tb_pkg.sv \
                $(sort $(wildcard $(SIM_ROOT)/rtl/*.sv)) \
                $(SIM_ROOT)/tb/models/fakeram_256x64.sv \
                $(SIM_ROOT)/tb/models/fakeregfile_64x64.sv \
                $(SIM_ROOT)/tb/models/icg_asap7.sv \
                $(SIM_ROOT)/tb/models/asap7_cells.sv \
                $(SIM_ROOT)/tb/dce_xcheck_tb.sv

# Every flop starts unknown. The run passes only with exit code 0, no error
# message, and the bench's own pass line.
.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	cd $(XCHECK_DIR) && poppy sim -f files.f --top dce_xcheck_tb --seed 1 > xcheck.log 2>&1; \
		status=$$?; cat xcheck.log | grep -v 'has no time unit'; \
		test $$status -eq 0 && ! grep -q 'ERROR' xcheck.log && grep -q '^XCHECK PASS' xcheck.log

# ----------------------------------------------------------------------------
# Completion crossing of release 1.1.1
# ----------------------------------------------------------------------------

# The patched copy's unit bench of dce_config, with the skewed stand-in for
# dce_sync, runs in Verilator from random start values and in the simulator
# with every flop unknown. Both runs must pass.
CROSSING_DIR    := $(SIM_ROOT)/build/eco_errors/crossing
CROSSING_SOURCE := $(SIM_ROOT)/build/eco_errors/source

.PHONY: eco-errors-crossing
eco-errors-crossing: eco-errors-source
	status=0; \
	$(MAKE) --no-print-directory -f $(CROSSING_SOURCE)/tb/crossing.mk crossing \
		CROSSING_BUILD=$(CROSSING_DIR)/two_state CROSSING_RTL=$(CROSSING_SOURCE)/rtl \
		CROSSING_TB=$(CROSSING_SOURCE)/tb THREADS=4 || status=1; \
	$(MAKE) --no-print-directory -f $(CROSSING_SOURCE)/tb/crossing.mk crossing-files \
		CROSSING_BUILD=$(CROSSING_DIR)/four_state CROSSING_RTL=$(CROSSING_SOURCE)/rtl \
		CROSSING_TB=$(CROSSING_SOURCE)/tb > /dev/null || status=1; \
	cd $(CROSSING_DIR)/four_state && poppy sim -f files.f --top dce_config_crossing_tb --seed 1 > crossing.log 2>&1; \
		run=$$?; grep -e '^crossing ' -e '^CROSSING' crossing.log; \
		test $$run -eq 0 && ! grep -q 'ERROR' crossing.log && grep -q '^CROSSING PASS' crossing.log || status=1; \
	exit $$status
