# ============================================================================
# ddr.mk  DDR bus skew against the forwarded clocks
# ============================================================================

DDR_DIR          ?= build/ddr
DDR_FAULT_DIR    ?= build/ddr_fault
DDR_LINK_DB      ?= build/jrx_link/results/6_final.odb
DDR_TOP_DB       ?= build/jrx_top/results/6_final.odb
DDR_LINK_NETLIST ?= build/jrx_link/results/6_final.v
DDR_TOP_NETLIST  ?= build/jrx_top/results/6_final.v
DDR_PARASITICS   ?= build/flat
# Sessions side by side, one thread each
DDR_JOBS         ?= 4
DDR_TIME_LIMIT   ?= 3600

DDR_RUNS   := mode_a_slow mode_a_typ mode_a_fast mode_b_slow mode_b_typ mode_b_fast
DDR_FAULT  := tests/cases/ddr_clock_late.tcl

# The typical corner reads the unscaled extraction
ddr_spef = $(DDR_PARASITICS)/$(1)/parasitics/$(if $(filter typ,$(2)),nominal,$(2)).spef

DDR_SPEF   := $(foreach level,jrx_link jrx_top,$(foreach corner,slow typ fast,$(call ddr_spef,$(level),$(corner))))
DDR_INPUTS := $(DDR_LINK_NETLIST) $(DDR_TOP_NETLIST) $(DDR_SPEF) scripts/ddr_skew.tcl flow/jrx_link/config.tcl \
              constraints/jrx_top.common.sdc $(foreach mode,mode_a mode_b,constraints/jrx_top.$(mode).sdc)

.PHONY: check-ddr-skew check-ddr-skew-fault

# ----------------------------------------------------------------------------
# Sessions, one per mode and corner
# ----------------------------------------------------------------------------

# ddr_session MODE_CORNER, extra Tcl
define ddr_session
	@mkdir -p $(@D)
	@echo "ddr: $(1)"
	@DDR_MODE=$(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1)) DDR_CORNER=$(lastword $(subst _, ,$(1))) \
	    DDR_RUN_DIR=$(@D) DDR_LINK_NETLIST=$(DDR_LINK_NETLIST) DDR_TOP_NETLIST=$(DDR_TOP_NETLIST) \
	    DDR_LINK_SPEF=$(call ddr_spef,jrx_link,$(lastword $(subst _, ,$(1)))) \
	    DDR_TOP_SPEF=$(call ddr_spef,jrx_top,$(lastword $(subst _, ,$(1)))) \
	    DDR_EXTRA="$(2)" timeout $(DDR_TIME_LIMIT) \
	    sta -threads 1 -no_init -no_splash -exit scripts/ddr_skew.tcl > $(@D)/session.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/session.log; echo "ddr: $(1) failed"; exit 1; }
endef

$(DDR_DIR)/%/summary.txt: $(DDR_INPUTS)
	$(call ddr_session,$*)

$(DDR_FAULT_DIR)/%/summary.txt: $(DDR_INPUTS) $(DDR_FAULT)
	$(call ddr_session,$*,$(DDR_FAULT))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The parasitics come from the flat timing's extraction, which also leaves
# the unscaled SPEF. Every session is tried before the tables are written.

# ddr_check FOLDER, RUNS
define ddr_check
	@$(MAKE) --no-print-directory -f scripts/flat.mk flat-parasitics FLAT_DIR=$(DDR_PARASITICS) \
	    FLAT_LINK_DB=$(DDR_LINK_DB) FLAT_TOP_DB=$(DDR_TOP_DB) || { echo "ddr: extraction failed"; exit 1; }
	@$(MAKE) --no-print-directory -f scripts/ddr.mk -k -j $(DDR_JOBS) $(foreach run,$(2),$(1)/$(run)/summary.txt); \
	status=$$?; \
	python3 scripts/ddr_summary.py $(1) $(2) || status=1; \
	exit $$status
endef

check-ddr-skew:
	$(call ddr_check,$(DDR_DIR),$(DDR_RUNS))

# Must fail: every forwarded clock reaches its pin 1.5 ns late
check-ddr-skew-fault:
	$(call ddr_check,$(DDR_FAULT_DIR),mode_a_slow)
