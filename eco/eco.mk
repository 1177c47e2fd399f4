# ============================================================================
# eco.mk : patched source copy and testbench of release 1.1
# ============================================================================

ECO_SOURCE  := $(BUILD)/eco/source
ECO_PATCH   := eco/sram_clock_gating.patch
ECO_INPUTS  := $(shell find rtl tb constraints -type f)

ECO_TB      := $(BUILD)/eco/tb
ECO_THREADS ?= 4
ECO_RTL     := $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)))
ECO_BENCH   := $(addprefix $(ECO_SOURCE)/tb/,dce_tb_pkg.sv \
                 models/fakeram_256x64.sv \
                 models/fakeregfile_64x64.sv \
                 models/icg_asap7.sv \
                 models/asap7_cells.sv \
                 dce_tb_macro_clocks.sv \
                 dce_tb_axi_memory.sv \
                 dce_tb_stream_sink.sv \
                 dce_tb_ahb_master.sv \
                 dce_tb.sv)

.PHONY: eco-source eco-bench

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The old copy is removed first and the new one moved into place only once
# the patch has applied, so a failed patch leaves no copy to build from. A
# hunk that lands at an offset fails like a reject, because the locked
# sources never move.
eco-source: $(ECO_SOURCE)/patch.log

$(ECO_SOURCE)/patch.log: $(ECO_PATCH) $(ECO_INPUTS) eco/eco.mk
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl tb constraints $(ECO_SOURCE).new/
	patch -p1 -F 0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE).new \
	  < $(ECO_PATCH) > $(ECO_SOURCE).log 2>&1 \
	  || (cat $(ECO_SOURCE).log; echo "$(ECO_PATCH) does not apply"; exit 1)
	if grep -q -e '(offset' -e 'fuzz' $(ECO_SOURCE).log; then \
	  cat $(ECO_SOURCE).log; echo "$(ECO_PATCH) does not apply exactly"; exit 1; \
	fi
	mv $(ECO_SOURCE).log $(ECO_SOURCE).new/patch.log
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# The twelve runs of the locked testbench, with the macro clock check added
eco-bench: eco-source
	$(MAKE) -f $(ECO_SOURCE)/tb/run.mk BUILD=$(ECO_TB) THREADS=$(ECO_THREADS) \
	  RTL="$(ECO_RTL)" TB_FILES="$(ECO_BENCH)"
