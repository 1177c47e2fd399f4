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

.PHONY: handoff-checks handoff-lef-check handoff-sdc-check handoff-top-check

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
