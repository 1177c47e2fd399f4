# ============================================================================
# config.mk : OpenROAD flow settings for dce on ASAP7
# ============================================================================

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_ROOT  := $(abspath $(FLOW_SCRIPTS)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME    = dce
export PLATFORM       = asap7
export VERILOG_FILES  = $(sort $(wildcard $(DESIGN_ROOT)/rtl/*.sv))

# Up to the clock tree the flow times the functional constraints alone, with
# scan_mode and scan_en held low. Freeing scan_mode there would send
# core_clk through the clock multiplexer into the fabric flops at 938 ps
# and time the AHB ports against it. Once the tree stands, every repair
# also times the shift constraints as a mode of their own.
export SDC_FILE       = $(DESIGN_ROOT)/constraints/dce_func.sdc
export FUNCTIONAL_SDC = $(SDC_FILE)
export SHIFT_SDC      = $(DESIGN_ROOT)/constraints/dce_shift.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast

SRAM_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS)

# The platform sets its own list after this file is read, so this one is an
# override. DFFHQx4 and DFFLQx4 have no scan twin, and the rest is the
# platform's list without the scan flops and clock gates that the design uses.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 53% starting utilization in a 3:2 core: 10,675 um2 of synthesized cells,
# 1,463 um2 more once every flop is a scan flop, about 180 um2 of taps and
# 6,086 um2 of macros give 34,725 um2, hence 228.204 x 152.28 um on the site
# and row grid, with 2.16 um for the pins around it.
export DIE_AREA           = 0 0 232.524 156.6
export CORE_AREA          = 2.16 2.16 230.364 154.44

export IO_CONSTRAINTS     = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl

# LVT buffers with a BUFx16f root. The trunk rule is given in the hook, not
# by the tree builder. Options that only the layout tool knows come in
# CTS_TOOL_ARGS from the tool include.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L \
                  -sink_clustering_size 24 \
                  -sink_clustering_max_diameter 40 \
                  -apply_ndr none \
                  $(CTS_TOOL_ARGS)

# Port budgets follow the tree, so timing is repaired in the hook, after the
# constraints have been read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# Hold margin. Sign-off must leave 6 ps at FF on top of the 8 ps
# uncertainty, since the block loses 4 to 6 ps when it is timed flat in the
# NPU top. On the run 04 layout the router's own extraction read the worst
# FF hold 1.6 ps better than sign-off (13.1 against 11.5 ps), so the routed
# ECO keeps 8 ps. Global-route estimates read up to 3.6 ps better than the
# extracted wires (a 15 ps target ended at 11.4 ps once routed), so up to
# routing the flow keeps 12 ps.
export HOLD_SLACK_MARGIN = 12

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/modes.tcl

# Signals on M2 to M7, clock trunks on M5 to M7
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5
export OR_SEED               = 1

# The fakeram and fakeregfile macros have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layers.tcl
