# ============================================================================
# handoff.mk : checks of the hand-off views
# ============================================================================

HANDOFF_VIEWS   ?= build/flow/views
HANDOFF_DEF     ?= build/flow/orfs/results/asap7/dce/base/6_final.def
HANDOFF_BUILD   ?= build/checks/handoff
HANDOFF_THREADS ?= 3

# LEF abstract against the routed DEF, the pin edges and the supply pins
HANDOFF_LEF_CHECK = python3 checks/handoff_lef.py --views $(HANDOFF_VIEWS) --def-file $(HANDOFF_DEF)

# Stand-alone constraints of each mode and corner against the committed ones
HANDOFF_SDC_CHECK = python3 checks/handoff_sdc.py --views $(HANDOFF_VIEWS) --build $(HANDOFF_BUILD)/sdc \
                    --threads $(HANDOFF_THREADS)

# Liberty views against the routed netlist, with registers outside the ports
HANDOFF_TOP_CHECK = python3 checks/handoff_top.py --views $(HANDOFF_VIEWS) --build $(HANDOFF_BUILD)/top \
                    --threads $(HANDOFF_THREADS)

# Shift-mode Liberty views against the routed netlist, with registers outside the ports
HANDOFF_SHIFT_CHECK = python3 checks/handoff_shift.py --views $(HANDOFF_VIEWS) --build $(HANDOFF_BUILD)/shift \
                      --threads $(HANDOFF_THREADS)

# LEF abstract against release 1.0's: outline, pins and supply straps
HANDOFF_RELEASE_LEF       ?= build/flow/views/dce.lef
HANDOFF_LEF_RELEASE_CHECK = python3 checks/handoff_lef_release.py --views $(HANDOFF_VIEWS) \
                            --reference $(HANDOFF_RELEASE_LEF)

.PHONY: handoff-checks handoff-lef-check handoff-sdc-check handoff-top-check \
        handoff-shift-check handoff-lef-release-check

# Each check runs even when an earlier one fails, so one run shows every miss.
handoff-checks:
	status=0; \
	$(HANDOFF_LEF_CHECK) || status=1; \
	$(HANDOFF_SDC_CHECK) || status=1; \
	$(HANDOFF_TOP_CHECK) || status=1; \
	exit $$status

handoff-lef-check:
	$(HANDOFF_LEF_CHECK)

handoff-sdc-check:
	$(HANDOFF_SDC_CHECK)

handoff-top-check:
	$(HANDOFF_TOP_CHECK)

handoff-shift-check:
	$(HANDOFF_SHIFT_CHECK)

handoff-lef-release-check:
	$(HANDOFF_LEF_RELEASE_CHECK)

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------

# The checks above run on the views of the ECO layout, which alone have
# shift-mode timing views, and its abstract must be able to replace release
# 1.0's at the top.
ECO_HANDOFF_VIEWS ?= build/eco/views
ECO_HANDOFF_DEF   ?= build/flow/orfs/results/asap7/dce/eco/6_final.def
ECO_HANDOFF_BUILD ?= build/eco/handoff
ECO_HANDOFF       = HANDOFF_VIEWS=$(ECO_HANDOFF_VIEWS) HANDOFF_DEF=$(ECO_HANDOFF_DEF) HANDOFF_BUILD=$(ECO_HANDOFF_BUILD)

.PHONY: eco-handoff-checks eco-handoff-shift-check eco-handoff-lef-release-check

eco-handoff-checks:
	status=0; \
	$(MAKE) --no-print-directory handoff-checks $(ECO_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-shift-check $(ECO_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory handoff-lef-release-check $(ECO_HANDOFF) || status=1; \
	exit $$status

eco-handoff-shift-check:
	$(MAKE) --no-print-directory handoff-shift-check $(ECO_HANDOFF)

eco-handoff-lef-release-check:
	$(MAKE) --no-print-directory handoff-lef-release-check $(ECO_HANDOFF)
