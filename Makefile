# ============================================================================
# Makefile  Build, test and sign-off targets of Divot-JRX
# ============================================================================

SHELL      := /bin/bash
export TMPDIR := /tmp

RTL_FILES  := $(sort $(wildcard rtl/*.sv))
SIGNOFF_J  ?= 4

.PHONY: ci check-function check-function-top check-function-link check-early model signoff handoff clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function runs of both levels go side by side with CI_J jobs each, and
# the partition's placement beside them. The two levels alone took 11.2
# minutes at 6 jobs each on an idle 15-core machine (run release-3).
CI_J ?= 6

ci:
	$(MAKE) -j 3 --output-sync=target check-function-top check-function-link link-gpl
	$(MAKE) floorplan-check check-early

check-function: check-function-top check-function-link

check-function-top:
	signoff run signoff/jrx_top.toml -j $(CI_J) --only lock,design,bench,mutants,coverage --out build/signoff/ci_top

check-function-link:
	signoff run signoff/jrx_link.toml -j $(CI_J) --only lock,design,bench,mutants,coverage --out build/signoff/ci_link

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

signoff:
	@failed=""; \
	$(MAKE) link-final link-views top-final || failed="$$failed flow"; \
	signoff run signoff/jrx_link.toml -j $(SIGNOFF_J) $(SIGNOFF_RECORD) --out build/signoff/jrx_link || failed="$$failed jrx_link"; \
	signoff run signoff/jrx_top.toml -j $(SIGNOFF_J) $(SIGNOFF_RECORD) --out build/signoff/jrx_top || failed="$$failed jrx_top"; \
	for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) $$target $(FINAL_NETLISTS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and script passed"

# ----------------------------------------------------------------------------
# Models (outside CI)
# ----------------------------------------------------------------------------

-include model/model.mk

# ----------------------------------------------------------------------------
# Implementation flow
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include flow/top.mk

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
