# ============================================================================
# scan.mk  Scan shift simulation of the stitched netlists
# ============================================================================

# A database is written out as a netlist by the script, and a netlist (.v)
# is taken as it is. The chain reports come from the stitching in place.tcl.
SCAN_DIR         ?= build/scan
SCAN_STAGE       ?= 3_5_place_dp
SCAN_LINK_INPUT  ?= build/jrx_link/results/$(SCAN_STAGE).odb
SCAN_LINK_CHAINS ?= build/jrx_link/reports/scan_chains.txt
SCAN_TOP_INPUT   ?= build/jrx_top/results/$(SCAN_STAGE).odb
SCAN_TOP_CHAINS  ?= build/jrx_top/reports/scan_chains.txt

.PHONY: check-scan-shift check-scan-shift-fault

# The partition's three chains alone, then all 16 chains of the top with
# the partition's netlist in each of the four links
check-scan-shift: $(SCAN_LINK_INPUT) $(SCAN_TOP_INPUT)
	@SCAN_DIR=$(SCAN_DIR) bash scripts/check_scan_shift.sh jrx_link \
	    $(SCAN_LINK_INPUT) $(SCAN_LINK_CHAINS)
	@SCAN_DIR=$(SCAN_DIR) bash scripts/check_scan_shift.sh jrx_top \
	    $(SCAN_TOP_INPUT) $(SCAN_TOP_CHAINS) $(SCAN_LINK_INPUT) $(SCAN_LINK_CHAINS)

# Must fail: chain 0 of the partition skips its first register
check-scan-shift-fault: $(SCAN_LINK_INPUT)
	@SCAN_DIR=$(SCAN_DIR) bash scripts/check_scan_shift.sh --fault jrx_link \
	    $(SCAN_LINK_INPUT) $(SCAN_LINK_CHAINS)
