# ============================================================================
# eco_errors.mk : synthesis and layout of the error-response ECO
# ============================================================================

ERRORS_BUILD   := $(TOOLS_ROOT)/build/eco_errors
ERRORS_SYNTH   := $(ERRORS_BUILD)/synth
ERRORS_NETLIST := $(ERRORS_SYNTH)/dce.v
ERRORS_RESULTS := $(ORFS_WORK)/results/asap7/dce/eco_errors
ERRORS_REPORTS := $(ORFS_WORK)/reports/asap7/dce/eco_errors
ERRORS_SCRIPT  := $(TOOLS_ROOT)/eco/error_responses.tcl
ERRORS_LOGIC   := $(ERRORS_BUILD)/logic/dce_eco_logic.v
ERRORS_CHAINS  := $(ORFS_RESULTS)/scan_chains.txt

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The reference netlist of release 1.1.1: the release's synthesis script run
# in the copy that carries both patches (eco/error_responses.mk).
.PHONY: eco-errors-synth
eco-errors-synth: eco-errors-source
	$(MAKE) --no-print-directory $(ERRORS_NETLIST)

$(ERRORS_NETLIST): $(ERRORS_SOURCE)/patch.log $(TOOLS_ROOT)/tools/synth.tcl
	mkdir -p $(ERRORS_SYNTH)
	cd $(ERRORS_SOURCE) && $(SYNTHESIS) $(TOOLS_ROOT)/tools/synth.tcl $(ERRORS_SYNTH) > $(ERRORS_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ERRORS_SYNTH)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

# The cells that the ECO joins between the release's flops and its new ones
.PHONY: eco-errors-logic
eco-errors-logic: $(ERRORS_LOGIC)

ERRORS_LOGIC_SOURCES := $(TOOLS_ROOT)/eco/error_responses_logic.sv $(TOOLS_ROOT)/eco/error_responses_logic.sdc

$(ERRORS_LOGIC): $(ERRORS_LOGIC_SOURCES) $(TOOLS_ROOT)/tools/eco_logic.tcl
	mkdir -p $(dir $@)
	$(SYNTHESIS) $(TOOLS_ROOT)/tools/eco_logic.tcl $(dir $@) $(ERRORS_LOGIC_SOURCES) \
		> $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO reads release 1.1's final database, the inserted logic and release
# 1.0's chain order, which release 1.1 kept, and writes the filled database
# and a new chain report in the flow variant eco_errors. The final report
# and GDS steps then run one after the other, as for release 1.1. It runs
# again only when the content of its inputs changes.
ERRORS_ORFS_MAKE = $(ORFS_MAKE) FLOW_VARIANT=eco_errors
ERRORS_LAYOUT_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ERRORS_SCRIPT) \
                       $(ERRORS_LOGIC) $(ERRORS_CHAINS) \
                       $(TOOLS_ROOT)/flow/modes.tcl $(TOOLS_ROOT)/flow/config.mk $(TOOLS_ROOT)/tools/eco_errors.mk
ERRORS_STAMP     = $(ERRORS_RESULTS)/eco_inputs.sha256

# Release 1.1 is built first where it is missing.
$(ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory eco-layout

.PHONY: eco-errors-layout
eco-errors-layout: $(ECO_RESULTS)/6_final.odb $(ERRORS_LOGIC)
	mkdir -p $(ERRORS_RESULTS)
	cat $(ERRORS_LAYOUT_INPUTS) | sha256sum > $(ERRORS_STAMP).new
	if cmp -s $(ERRORS_STAMP).new $(ERRORS_STAMP) && test -s $(ERRORS_RESULTS)/6_final.gds; then \
		rm $(ERRORS_STAMP).new; \
	else \
		rm -f $(ERRORS_STAMP) $(ERRORS_RESULTS)/6_* $(ERRORS_RESULTS)/scan_chains.txt \
			$(ERRORS_REPORTS)/6_* $(ERRORS_REPORTS)/scan_chains.rpt; \
		$(ERRORS_ORFS_MAKE) run RUN_SCRIPT=$(ERRORS_SCRIPT) RUN_LOG_NAME_STEM=6_eco \
			ECO_START_DB=../eco/6_final.odb ECO_START_SDC=../eco/6_final.sdc \
			ECO_LOGIC_NETLIST=$(ERRORS_LOGIC) ECO_CHAIN_ORDER=$(ERRORS_CHAINS) || exit 1; \
		test -s $(ERRORS_RESULTS)/6_1_fill.odb || { echo "the ECO wrote no filled database"; exit 1; }; \
		test -s $(ERRORS_REPORTS)/scan_chains.rpt || { echo "the ECO wrote no chain report"; exit 1; }; \
		cp $(ERRORS_RESULTS)/6_1_fill.sdc $(ERRORS_RESULTS)/6_final.sdc; \
		$(ERRORS_ORFS_MAKE) do-6_report || exit 1; \
		$(ERRORS_ORFS_MAKE) do-gds || exit 1; \
		test -s $(ERRORS_RESULTS)/6_final.def && test -s $(ERRORS_RESULTS)/6_final.gds || exit 1; \
		mv $(ERRORS_STAMP).new $(ERRORS_STAMP); \
	fi

# ----------------------------------------------------------------------------
# Equivalence and four-state check
# ----------------------------------------------------------------------------

# The release's rules, pointed at the copy, its synthesis and the final
# database of release 1.1.1. The four-state check takes release 1.0's macro
# models, whose copies hold the bench's macro clock check, and the copy's
# package and four-state bench.
.PHONY: eco-errors-eqcheck eco-errors-xcheck
eco-errors-eqcheck: eco-errors-synth eco-errors-layout
	$(MAKE) --no-print-directory eqcheck \
		EQCHECK_BUILD=$(ERRORS_BUILD)/eqcheck \
		EQCHECK_RTL="$(sort $(abspath $(wildcard $(ERRORS_SOURCE)/rtl/*.sv)))" \
		EQCHECK_DATABASE=$(ERRORS_RESULTS)/6_final.odb \
		NETLIST=$(ERRORS_NETLIST) \
		EQCHECK_HINTS=$(ERRORS_SYNTH)/hints

eco-errors-xcheck: eco-errors-source
	$(MAKE) --no-print-directory xcheck \
		XCHECK_DIR=$(ERRORS_BUILD)/xcheck \
		XCHECK_FILES="$(abspath $(ERRORS_SOURCE)/tb/dce_tb_pkg.sv \
			$(sort $(wildcard $(ERRORS_SOURCE)/rtl/*.sv)) \
			$(addprefix tb/models/,fakeram_256x64.sv fakeregfile_64x64.sv icg_asap7.sv asap7_cells.sv) \
			$(ERRORS_SOURCE)/tb/dce_xcheck_tb.sv)"
