# ============================================================================
# run.mk : build and run the DCE testbench in Verilator
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

BUILD      ?= build/tb/verilator
THREADS    ?= 1
PERIOD_NS  ?= 0.938
RTL        ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out $(wildcard rtl/*_pkg.sv),$(sort $(wildcard rtl/*.sv)))

TB_FILES   := tb/dce_tb_pkg.sv \
              tb/models/fakeram_256x64.sv \
              tb/models/fakeregfile_64x64.sv \
              tb/models/icg_asap7.sv \
              tb/models/asap7_cells.sv \
              tb/dce_tb_axi_memory.sv \
              tb/dce_tb_stream_sink.sv \
              tb/dce_tb_ahb_master.sv \
              tb/dce_tb.sv

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

RUNS := "+test=workload +second_latency=72" \
        "+test=jobs +case=onepass +seed=1" \
        "+test=jobs +case=channels32 +seed=2" \
        "+test=jobs +case=quadrant +seed=3" \
        "+test=jobs +case=border +seed=4" \
        "+test=jobs +case=extremes +seed=5 +stalls=0" \
        "+test=jobs +case=box32 +seed=6" \
        "+test=errors +case=errors +seed=7 +offset_case=offset_errors" \
        "+test=registers +case=small +seed=8" \
        "+test=core_reset +case=small +seed=9" \
        "+test=reset_pulses +case=small +seed=10" \
        "+test=fabric_reset +case=small +seed=11"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all build run

all: run

build: $(BUILD)/dce_tb

$(BUILD)/dce_tb: $(TB_FILES) $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dce_tb --Mdir $(BUILD)/obj -j $(THREADS) \
	  -o ../dce_tb $(RTL) $(TB_FILES) > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)

run: build
	@status=0; index=0; \
	for args in $(RUNS); do \
	  if [ -z "$(RUN)" ] || [ "$(RUN)" = "$$index" ]; then \
	    name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s.%N); \
	    $(BUILD)/dce_tb $$args +period_ns=$(PERIOD_NS) > $(BUILD)/$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    last=$$(grep -v '^- ' $(BUILD)/$$name.log | tail -1); \
	    verdict=FAIL; \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BUILD)/$$name.log; then verdict=PASS; fi; \
	    [ $$verdict = PASS ] || status=1; \
	    printf '%-44s %s %6.2f s\n' "$$name" $$verdict $$(echo "$$end - $$start" | bc); \
	  fi; \
	  index=$$((index + 1)); \
	done; \
	exit $$status
