# ============================================================================
# error_responses.mk : patched source copy and testbench of release 1.1.1
# ============================================================================

ERRORS_SOURCE  := $(BUILD)/eco_errors/source
ERRORS_PATCH   := eco/error_responses.patch

ERRORS_TB      := $(BUILD)/eco_errors/tb
ERRORS_THREADS ?= 4
ERRORS_RTL      = $(sort $(wildcard $(ERRORS_SOURCE)/rtl/*.sv))
ERRORS_BENCH   := $(addprefix $(ERRORS_SOURCE)/tb/,dce_tb_pkg.sv \
                    models/fakeram_256x64.sv \
                    models/fakeregfile_64x64.sv \
                    models/icg_asap7.sv \
                    models/asap7_cells.sv \
                    dce_tb_macro_clocks.sv \
                    dce_tb_axi_memory.sv \
                    dce_tb_stream_sink.sv \
                    dce_tb_ahb_master.sv \
                    dce_tb.sv)

.PHONY: eco-errors-source eco-errors-bench

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Release 1.1's patch goes in first, then this release's, each with no fuzz
# and no offset. The copy is moved into place only once both have applied.
eco-errors-source: $(ERRORS_SOURCE)/patch.log

$(ERRORS_PATCH):
	@echo "$@ is missing, so release 1.1.1 has no source to build from"; exit 1

$(ERRORS_SOURCE)/patch.log: $(ECO_PATCH) $(ERRORS_PATCH) $(ECO_INPUTS) eco/error_responses.mk
	rm -rf $(ERRORS_SOURCE) $(ERRORS_SOURCE).new $(ERRORS_SOURCE).log
	mkdir -p $(ERRORS_SOURCE).new
	cp -r rtl tb constraints $(ERRORS_SOURCE).new/
	for patch_file in $(ECO_PATCH) $(ERRORS_PATCH); do \
	  patch -p1 -F 0 --no-backup-if-mismatch --reject-file=- -d $(ERRORS_SOURCE).new \
	    < $$patch_file > $(ERRORS_SOURCE).step.log 2>&1 \
	    || { cat $(ERRORS_SOURCE).step.log; echo "$$patch_file does not apply"; exit 1; }; \
	  if grep -q -e '(offset' -e 'fuzz' $(ERRORS_SOURCE).step.log; then \
	    cat $(ERRORS_SOURCE).step.log; echo "$$patch_file does not apply exactly"; exit 1; \
	  fi; \
	  { echo "$$patch_file"; cat $(ERRORS_SOURCE).step.log; } >> $(ERRORS_SOURCE).log; \
	done
	rm $(ERRORS_SOURCE).step.log
	mv $(ERRORS_SOURCE).log $(ERRORS_SOURCE).new/patch.log
	mv $(ERRORS_SOURCE).new $(ERRORS_SOURCE)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

eco-errors-bench: eco-errors-source
	$(MAKE) -f $(ERRORS_SOURCE)/tb/run.mk BUILD=$(ERRORS_TB) THREADS=$(ERRORS_THREADS) \
	  RTL="$(ERRORS_RTL)" TB_FILES="$(ERRORS_BENCH)"
