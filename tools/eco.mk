# ============================================================================
# eco.mk : synthesis and layout of the SRAM clock-gating ECO
# ============================================================================

ECO_BUILD   := $(TOOLS_ROOT)/build/eco
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/dce.v
ECO_RESULTS := $(ORFS_WORK)/results/asap7/dce/eco
ECO_REPORTS := $(ORFS_WORK)/reports/asap7/dce/eco
ECO_SCRIPT  := $(TOOLS_ROOT)/eco/sram_clock_gates.tcl

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The reference netlist of the ECO: the release's synthesis script run on
# the patched copy (eco/eco.mk), which holds rtl/ and constraints/ where the
# script looks for them.
.PHONY: eco-synth
eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCE)/patch.log $(TOOLS_ROOT)/tools/synth.tcl
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SOURCE) && $(SYNTHESIS) $(TOOLS_ROOT)/tools/synth.tcl $(ECO_SYNTH) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO reads release 1.0's final database and writes the filled database
# of the flow variant eco, which the flow's final report and GDS steps then
# finish, one after the other, since a parallel make would start the GDS
# before its DEF is written. It runs again only when the content of its
# inputs changes.
ECO_ORFS_MAKE = $(ORFS_MAKE) FLOW_VARIANT=eco
ECO_LAYOUT_INPUTS = $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc $(ECO_SCRIPT) \
                    $(TOOLS_ROOT)/flow/modes.tcl $(TOOLS_ROOT)/flow/config.mk $(TOOLS_ROOT)/tools/eco.mk
ECO_STAMP     = $(ECO_RESULTS)/eco_inputs.sha256

# Release 1.0 is built first where it is missing. The release's own eco and
# final targets always run their last stages again, so they are not
# prerequisites here.
$(ORFS_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory final

.PHONY: eco-layout
eco-layout: $(ORFS_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cat $(ECO_LAYOUT_INPUTS) | sha256sum > $(ECO_STAMP).new
	if cmp -s $(ECO_STAMP).new $(ECO_STAMP) && test -s $(ECO_RESULTS)/6_final.gds; then \
		rm $(ECO_STAMP).new; \
	else \
		rm -f $(ECO_STAMP) $(ECO_RESULTS)/6_* $(ECO_REPORTS)/6_*; \
		$(ECO_ORFS_MAKE) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
			ECO_START_DB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc || exit 1; \
		cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
		$(ECO_ORFS_MAKE) do-6_report || exit 1; \
		$(ECO_ORFS_MAKE) do-gds || exit 1; \
		test -s $(ECO_RESULTS)/6_final.def && test -s $(ECO_RESULTS)/6_final.gds || exit 1; \
		mv $(ECO_STAMP).new $(ECO_STAMP); \
	fi

# ----------------------------------------------------------------------------
# Equivalence and four-state check
# ----------------------------------------------------------------------------

# The release's rules, pointed at the patched copy, its synthesis and the
# ECO's final database. The file lists are expanded once the copy exists.
# The four-state check takes the release's macro models, because the
# patched ones hold the bench's macro clock check.
.PHONY: eco-eqcheck eco-xcheck
eco-eqcheck: eco-synth eco-layout
	$(MAKE) --no-print-directory eqcheck \
		EQCHECK_BUILD=$(ECO_BUILD)/eqcheck \
		EQCHECK_RTL="$(sort $(abspath $(wildcard $(ECO_SOURCE)/rtl/*.sv)))" \
		EQCHECK_DATABASE=$(ECO_RESULTS)/6_final.odb \
		NETLIST=$(ECO_NETLIST) \
		EQCHECK_HINTS=$(ECO_SYNTH)/hints

eco-xcheck: eco-source
	$(MAKE) --no-print-directory xcheck \
		XCHECK_DIR=$(ECO_BUILD)/xcheck \
		XCHECK_FILES="$(abspath tb/dce_tb_pkg.sv \
			$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)) \
			$(addprefix tb/models/,fakeram_256x64.sv fakeregfile_64x64.sv icg_asap7.sv asap7_cells.sv) \
			tb/dce_xcheck_tb.sv)"
