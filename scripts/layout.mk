# ============================================================================
# layout.mk  Partition utilization and channel width targets
# ============================================================================

LAYOUT_LINK_DB ?= build/jrx_link/results/2_1_floorplan.odb
LAYOUT_TOP_DB  ?= build/jrx_top/results/6_final.odb

.PHONY: check-layout-targets check-layout-targets-fault

check-layout-targets: $(LAYOUT_LINK_DB) $(LAYOUT_TOP_DB)
	@status=0; \
	for target in utilization channels; do \
	    TARGET=$$target LINK_FLOORPLAN_DB=$(LAYOUT_LINK_DB) TOP_DB=$(LAYOUT_TOP_DB) \
	        openroad -no_init -no_splash -exit scripts/check_layout_targets.tcl || status=1; \
	done; \
	exit $$status

# Must fail: the east partition moved 20 um east widens its channel
check-layout-targets-fault: $(LAYOUT_TOP_DB)
	@TARGET=channels TOP_DB=$(LAYOUT_TOP_DB) FAULT=1 \
	    openroad -no_init -no_splash -exit scripts/check_layout_targets.tcl
