# ============================================================================
# Makefile  Build, test and sign-off targets of Divot-JRX
# ============================================================================

SHELL      := /bin/bash
export TMPDIR := /tmp

RTL_FILES  := $(sort $(wildcard rtl/*.sv))
SIGNOFF_J  ?= 4

.PHONY: ci check-function check-function-top check-function-link check-function-eco-top check-function-eco-link check-early model signoff handoff clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function runs of both levels and of the lane polarity ECO go side by
# side with CI_J jobs each, and the partition's placement beside them. The
# two levels alone took 11.2 minutes at 6 jobs each on an idle 15-core
# machine (run release-3).
CI_J ?= 3

ci:
	$(MAKE) eco-sources
	$(MAKE) -j 5 --output-sync=target check-function-top check-function-link \
	    check-function-eco-top check-function-eco-link link-gpl
	$(MAKE) floorplan-check check-early

check-function: check-function-top check-function-link check-function-eco-top check-function-eco-link

check-function-top:
	signoff run signoff/jrx_top.toml -j $(CI_J) --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

check-function-link:
	signoff run signoff/jrx_link.toml -j $(CI_J) --only lock,design,bench,mutants,coverage --out build/signoff/ci_link

# The ECO's runs read the patched copy of the sources
check-function-eco-top: eco-sources
	signoff run signoff/jrx_top_lane_polarity.toml -j $(CI_J) --only lock,design,bench,mutants,coverage \
	    --out build/signoff/ci_eco_top

check-function-eco-link: eco-sources
	signoff run signoff/jrx_link_lane_polarity.toml -j $(CI_J) --only lock,design,bench,mutants,coverage \
	    --out build/signoff/ci_eco_link

# The top's early run reads the partition's views from its placed database,
# so that CI does not wait for the routed partition.
CI_VIEW_STAGE ?= 3_5_place_dp

check-early: link-gpl
	$(MAKE) top-synth LINK_VIEW_STAGE=$(CI_VIEW_STAGE)
	signoff run signoff/jrx_link.toml -j $(SIGNOFF_J) --early build/jrx_link/results/3_3_place_gp.odb --out build/signoff/early_link
	signoff run signoff/jrx_top.toml -j $(SIGNOFF_J) --early build/jrx_top/results/1_synth.v --out build/signoff/early_top

# ----------------------------------------------------------------------------
# Full sign-off (outside CI)
# ----------------------------------------------------------------------------
# Every level to GDS, the sign-off command on each level, then the project's
# own scripts. Each step runs even when an earlier one fails, and the target
# fails if any did. The partition is signed off before the top, which reads
# its verdict.

SIGNOFF_SCRIPTS := check-clock-switch check-reset-x check-scan-shift check-flat-timing \
                   check-clock-targets check-layout-targets check-resync check-ddr-skew \
                   check-sysref-capture check-antenna-strict

# The netlist checks take the routed netlists here, not the synthesized ones
FINAL_NETLISTS := TOP_NETLIST=build/jrx_top/results/6_final.v LINK_NETLIST=build/jrx_link/results/6_final.v \
                  SCAN_STAGE=6_final

# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run's figures
SIGNOFF_RECORD ?=

# The lane polarity ECO is built from the same checkout on the released
# databases, and the scripts run again on its netlists and layouts. The top's
# routed database is the released one.
ECO_FINAL := TOP_NETLIST=build/jrx_top/results/6_final.v \
             LINK_NETLIST=build/jrx_link_lane_polarity/results/6_final.v CHECK_DIR=build/checks_eco \
             SCAN_DIR=build/scan_eco SCAN_STAGE=6_final \
             SCAN_LINK_INPUT=build/jrx_link_lane_polarity/results/6_final.odb \
             SCAN_LINK_CHAINS=build/jrx_link_lane_polarity/reports/scan_chains.txt \
             FLAT_DIR=build/flat_eco FLAT_FAULT_DIR=build/flat_fault_eco \
             FLAT_LINK_DB=build/jrx_link_lane_polarity/results/6_final.odb \
             FLAT_LINK_NETLIST=build/jrx_link_lane_polarity/results/6_final.v \
             RESYNC_DIR=build/resync_eco RESYNC_LINK_NETLIST=build/jrx_link_lane_polarity/results/6_final.v \
             DDR_DIR=build/ddr_eco DDR_FAULT_DIR=build/ddr_fault_eco DDR_PARASITICS=build/flat_eco \
             DDR_LINK_DB=build/jrx_link_lane_polarity/results/6_final.odb \
             DDR_LINK_NETLIST=build/jrx_link_lane_polarity/results/6_final.v \
             SYSREF_DIR=build/sysref_eco SYSREF_LINK_DB=build/jrx_link_lane_polarity/results/6_final.odb \
             SYSREF_LINK_NETLIST=build/jrx_link_lane_polarity/results/6_final.v \
             SYSREF_LINK_VIEWS=build/jrx_link_lane_polarity/views \
             ANTENNA_DIR=build/antenna_eco ANTENNA_LINK_GDS=build/jrx_link_lane_polarity/results/6_final.gds \
             ANTENNA_TOP_GDS=build/jrx_top_lane_polarity/6_final.gds

ECO_SCRIPTS := check-clock-switch check-reset-x check-scan-shift check-flat-timing \
               check-clock-targets check-resync check-ddr-skew check-sysref-capture check-antenna-strict \
               check-eco-top-frozen

signoff:
	@failed=""; \
	$(MAKE) link-final link-views top-final || failed="$$failed flow"; \
	signoff run signoff/jrx_link.toml -j $(SIGNOFF_J) $(SIGNOFF_RECORD) --out build/signoff/jrx_link || failed="$$failed jrx_link"; \
	signoff run signoff/jrx_top.toml -j $(SIGNOFF_J) $(SIGNOFF_RECORD) --out build/signoff/jrx_top || failed="$$failed jrx_top"; \
	for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) $$target $(FINAL_NETLISTS) || failed="$$failed $$target"; \
	done; \
	$(MAKE) eco-link eco-link-views eco-top || failed="$$failed eco-flow"; \
	signoff run signoff/jrx_link_lane_polarity.toml -j $(SIGNOFF_J) $(SIGNOFF_RECORD) --out build/signoff/jrx_link_lane_polarity \
	    || failed="$$failed jrx_link_lane_polarity"; \
	signoff run signoff/jrx_top_lane_polarity.toml -j $(SIGNOFF_J) $(SIGNOFF_RECORD) --out build/signoff/jrx_top_lane_polarity \
	    || failed="$$failed jrx_top_lane_polarity"; \
	for target in $(ECO_SCRIPTS); do \
	    $(MAKE) $$target $(ECO_FINAL) || failed="$$failed $$target(eco)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and script passed, release and ECO"

# ----------------------------------------------------------------------------
# Models (outside CI)
# ----------------------------------------------------------------------------

-include model/model.mk

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/top.mk
-include flow/eco.mk

# ----------------------------------------------------------------------------
# Project netlist checks
# ----------------------------------------------------------------------------

-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/flat.mk
-include scripts/resync.mk
-include scripts/layout.mk
-include scripts/handoff.mk
-include scripts/ddr.mk
-include scripts/sysref.mk
-include scripts/antenna.mk

clean:
	rm -rf build/*
