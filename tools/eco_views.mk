# ============================================================================
# eco_views.mk : hand-off views of the ECO layout
# ============================================================================

ECO_RESULTS       ?= $(ORFS_WORK)/results/asap7/dce/eco
ECO_VIEWS_DIR     ?= $(TOOLS_ROOT)/build/eco/views
ECO_VIEWS_THREADS ?= 3

# The views recipe of release 1.0 runs on the ECO's routed database. -o final
# keeps the recursive make from rebuilding release 1.0's layout, and
# VIEWS_SHIFT_LIBERTY has each shift session write a timing view too.
.PHONY: eco-views
eco-views: eco-layout
	$(MAKE) --no-print-directory -o final views \
		FLOW_VARIANT=eco \
		ORFS_RESULTS=$(ECO_RESULTS) \
		VIEWS_DIR=$(ECO_VIEWS_DIR) \
		THREADS=$(ECO_VIEWS_THREADS) \
		VIEWS_SHIFT_LIBERTY=1
	for corner in $(VIEWS_CORNERS); do \
		test -s $(ECO_VIEWS_DIR)/dce_shift_$$corner.lib \
			|| { echo "no shift timing view for $$corner"; exit 1; }; \
	done
