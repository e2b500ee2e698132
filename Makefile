# ============================================================================
# Makefile  Build, test and sign-off targets of Divot-JRX
# ============================================================================

SHELL      := /bin/bash
export TMPDIR := /tmp

RTL_FILES  := $(sort $(wildcard rtl/*.sv))
SIGNOFF_J  ?= 4

.PHONY: ci check-function check-early model signoff clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: check-function link-gpl floorplan-check check-early

check-function:
	signoff run signoff/jrx_top.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants --out build/signoff/ci_top
	signoff run signoff/jrx_link.toml -j $(SIGNOFF_J) --only lock,design,bench,mutants --out build/signoff/ci_link

# The top's early run reads the partition's views from its placed database,
# so that CI does not wait for the routed partition.
CI_VIEW_STAGE ?= 3_5_place_dp

check-early: link-gpl
	$(MAKE) top-synth LINK_VIEW_STAGE=$(CI_VIEW_STAGE)
	signoff run signoff/jrx_link.toml -j $(SIGNOFF_J) --early build/jrx_link/results/3_3_place_gp.odb --out build/signoff/early_link
	signoff run signoff/jrx_top.toml -j $(SIGNOFF_J) --early build/jrx_top/results/1_synth.v --out build/signoff/early_top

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

clean:
	rm -rf build/*
