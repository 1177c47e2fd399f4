# ============================================================================
# tools.mk : synthesis and layout tool invocations
# ============================================================================

TOOLS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(TOOLS_ROOT)/build/flow
THREADS      := 8

SYNTHESIS    := gatesyn
LAYOUT       := /usr/local/bin/laypnr

SYNTH_DIR    := $(FLOW_BUILD)/synth
ORFS_WORK    := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/dce/base

NETLIST      := $(SYNTH_DIR)/dce.v
FLOW_SDC     := $(TOOLS_ROOT)/constraints/dce_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_INPUTS := $(wildcard $(TOOLS_ROOT)/rtl/*.sv) $(FLOW_SDC) $(TOOLS_ROOT)/tools/synth.tcl

$(NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	cd $(TOOLS_ROOT) && $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

.PHONY: synth
synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless it is bounded. The
# bound of 30 ps keeps every port register near the mean arrival that the
# port budgets count from.
CTS_TOOL_ARGS := -max_skew 30

# The flow takes the synthesized netlist as its own synthesis result. With
# -o on both result files, make never runs the flow's synthesis and never
# redoes later stages because of them. A new netlist clears the old results
# here instead.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOOLS_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(LAYOUT) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(NETLIST) \
	CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
	-o $(ORFS_RESULTS)/1_2_yosys.v \
	-o $(ORFS_RESULTS)/1_2_yosys.sdc

$(ORFS_RESULTS)/1_2_yosys.v: $(NETLIST)
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

# The two tools cannot read each other's databases, so each stage's layout
# also leaves the flow as DEF, for pictures, checks and sign-off. The final
# DEF is written by the flow itself, ahead of parasitic extraction.
LAYOUT_DEFS_floorplan := 2_floorplan
LAYOUT_DEFS_place     := 2_floorplan 3_place
LAYOUT_DEFS_cts       := 2_floorplan 3_place 4_cts
LAYOUT_DEFS_route     := 2_floorplan 3_place 4_cts 5_route

define write_layout_defs
	for stage in $(1); do \
		test $(ORFS_RESULTS)/$$stage.def -nt $(ORFS_RESULTS)/$$stage.odb && continue; \
		rm -f $(ORFS_RESULTS)/$$stage.def; \
		echo "read_db $(ORFS_RESULTS)/$$stage.odb; write_def $(ORFS_RESULTS)/$$stage.def" \
			| $(LAYOUT) -no_init > $(ORFS_RESULTS)/$$stage.def.log 2>&1; \
		test -s $(ORFS_RESULTS)/$$stage.def || { tail -20 $(ORFS_RESULTS)/$$stage.def.log; exit 1; }; \
	done
endef

# The flow tracks its stages by file dates and not every hook, so the
# layout stages are cleared whenever the content of a hook, a setting or a
# constraint file differs from the last build.
FLOW_INPUTS := $(sort $(filter-out %/views.tcl,$(wildcard $(TOOLS_ROOT)/flow/*.tcl))) $(TOOLS_ROOT)/flow/config.mk \
               $(sort $(wildcard $(TOOLS_ROOT)/constraints/*.sdc)) $(TOOLS_ROOT)/tools/tools.mk
FLOW_STAMP  := $(ORFS_WORK)/flow_inputs.sha256

define clear_stale_layout
	cat $(FLOW_INPUTS) | sha256sum > $(FLOW_STAMP).new; \
	if ! cmp -s $(FLOW_STAMP).new $(FLOW_STAMP); then \
		for folder in results logs reports objects; do \
			find $(ORFS_WORK)/$$folder -mindepth 4 -maxdepth 4 -name '[2-6]_*' -exec rm -rf {} + 2>/dev/null; \
		done; \
		mv $(FLOW_STAMP).new $(FLOW_STAMP); \
	else \
		rm -f $(FLOW_STAMP).new; \
	fi
endef

.PHONY: floorplan place cts route
floorplan place cts route: $(ORFS_RESULTS)/1_2_yosys.v
	$(call clear_stale_layout)
	$(ORFS_MAKE) $@
	$(call write_layout_defs,$(LAYOUT_DEFS_$@))

# The ECO starts from the routed and filled database each time and leaves
# its result as the flow's routed database, which the finishing steps read.
.PHONY: eco
eco: route
	$(ORFS_MAKE) run RUN_SCRIPT=$(TOOLS_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call write_layout_defs,5_route)

# Fill, final report, final DEF and netlist, then the GDS
.PHONY: final gds
final: eco
	$(ORFS_MAKE) finish

gds: final

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF abstract, one Liberty timing view per corner, netlist, parasitics,
# both modes' constraints, and per corner and mode the same constraints with
# every port budget resolved to a number, in build/flow/views. Each corner and
# mode is written by flow/views.tcl in a session of its own, with only that
# corner's libraries loaded. The timing view comes from the functional
# session, from the functional constraints without set_driving_cell.
VIEWS_DIR     := $(FLOW_BUILD)/views
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift

.PHONY: views
views: final
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(VIEWS_DIR)/dce_views.sdc
	for corner in $(VIEWS_CORNERS); do \
		for mode in $(VIEWS_MODES); do \
			$(ORFS_MAKE) run CORNERS=$$corner VIEW_MODE=$$mode \
				TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_VIEWS)' \
				VIEWS_DIR=$(VIEWS_DIR) \
				VIEWS_TOOL_TCL=$(TOOLS_ROOT)/tools/views_settings.tcl \
				RUN_SCRIPT=$(TOOLS_ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$corner \
				|| exit 1; \
			test -s $(VIEWS_DIR)/dce_$${mode}_handoff_$$corner.sdc \
				|| { echo "no stand-alone $$mode constraints for $$corner"; exit 1; }; \
		done; \
		test -s $(VIEWS_DIR)/dce_$$corner.lib || { echo "no timing view for $$corner"; exit 1; }; \
	done
	test -s $(VIEWS_DIR)/dce.lef || { echo "no LEF abstract"; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds  $(VIEWS_DIR)/dce.gds
	cp $(ORFS_RESULTS)/6_final.v    $(VIEWS_DIR)/dce.v
	cp $(ORFS_RESULTS)/6_final.spef $(VIEWS_DIR)/dce.spef
	cp $(TOOLS_ROOT)/constraints/dce_func.sdc $(TOOLS_ROOT)/constraints/dce_shift.sdc $(VIEWS_DIR)/
	rm $(VIEWS_DIR)/dce_views.sdc
	ls -l $(VIEWS_DIR)
