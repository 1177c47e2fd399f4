# ============================================================================
# eco_errors_views.mk : hand-off views of release 1.1.1
# ============================================================================

ERRORS_VIEWS_DIR     ?= $(TOOLS_ROOT)/build/eco_errors/views
ERRORS_VIEWS_THREADS ?= 3

# The views recipe of release 1.0 on the routed database of release 1.1.1,
# with a shift-mode timing view from each shift session as for release 1.1
.PHONY: eco-errors-views
eco-errors-views: eco-errors-layout
	$(MAKE) --no-print-directory -o final views \
		FLOW_VARIANT=eco_errors \
		ORFS_RESULTS=$(ERRORS_RESULTS) \
		VIEWS_DIR=$(ERRORS_VIEWS_DIR) \
		THREADS=$(ERRORS_VIEWS_THREADS) \
		VIEWS_SHIFT_LIBERTY=1
	for corner in $(VIEWS_CORNERS); do \
		test -s $(ERRORS_VIEWS_DIR)/dce_shift_$$corner.lib \
			|| { echo "no shift timing view for $$corner"; exit 1; }; \
	done
