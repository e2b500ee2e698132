# ============================================================================
# flat.mk  Flat timing across the levels and clock tree targets
# ============================================================================

FLAT_DIR          ?= build/flat
FLAT_FAULT_DIR    ?= build/flat_fault
FLAT_LINK_DB      ?= build/jrx_link/results/6_final.odb
FLAT_TOP_DB       ?= build/jrx_top/results/6_final.odb
FLAT_LINK_NETLIST ?= build/jrx_link/results/6_final.v
FLAT_TOP_NETLIST  ?= build/jrx_top/results/6_final.v
# Sessions side by side, one thread each
FLAT_JOBS         ?= 4
FLAT_TIME_LIMIT   ?= 3600

FLAT_TIMING_RUNS := mode_a_slow mode_a_fast mode_b_slow mode_b_fast shift_slow shift_fast
FLAT_CLOCK_RUNS  := mode_a_slow mode_a_fast mode_b_slow mode_b_fast
FLAT_SPEF        := $(foreach level,jrx_link jrx_top,$(foreach corner,slow fast,$(FLAT_DIR)/$(level)/parasitics/$(corner).spef))
FLAT_INPUTS      := $(FLAT_LINK_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_SPEF) scripts/flat_timing.tcl \
                    scripts/flat_links.sdc scripts/flat_pins.sdc flow/jrx_link/config.tcl constraints/jrx_top.common.sdc \
                    $(foreach mode,mode_a mode_b shift,constraints/jrx_top.$(mode).sdc)

.PHONY: flat-parasitics check-flat-timing check-flat-timing-fault check-clock-targets check-clock-targets-fault

# ----------------------------------------------------------------------------
# Parasitics, one extraction per level
# ----------------------------------------------------------------------------

# flat_extract LEVEL, DATABASE
define flat_extract
	@mkdir -p $(FLAT_DIR)/$(1)
	@echo "flat: extraction of $(1)"
	@BLOCK=$(1) STAGE_DIR=$(FLAT_DIR)/$(1) NUM_CORES=2 FLAT_DB=$(2) \
	    openroad -no_init -no_splash -exit -threads 2 scripts/flat_extract.tcl > $(FLAT_DIR)/$(1)/extract.log 2>&1 \
	    || { tail -20 $(FLAT_DIR)/$(1)/extract.log; echo "flat: extraction of $(1) failed"; exit 1; }
endef

flat-parasitics: $(FLAT_SPEF)

$(FLAT_DIR)/jrx_link/parasitics/slow.spef $(FLAT_DIR)/jrx_link/parasitics/fast.spef &: $(FLAT_LINK_DB) scripts/flat_extract.tcl flow/lib/flow.tcl
	$(call flat_extract,jrx_link,$(FLAT_LINK_DB))

$(FLAT_DIR)/jrx_top/parasitics/slow.spef $(FLAT_DIR)/jrx_top/parasitics/fast.spef &: $(FLAT_TOP_DB) scripts/flat_extract.tcl flow/lib/flow.tcl
	$(call flat_extract,jrx_top,$(FLAT_TOP_DB))

# ----------------------------------------------------------------------------
# Sessions, one per mode and corner
# ----------------------------------------------------------------------------

# flat_session MODE_CORNER, extra constraints
define flat_session
	@mkdir -p $(@D)
	@echo "flat: $(1)"
	@FLAT_MODE=$(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1)) FLAT_CORNER=$(lastword $(subst _, ,$(1))) \
	    FLAT_RUN_DIR=$(@D) FLAT_LINK_NETLIST=$(FLAT_LINK_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    FLAT_LINK_SPEF=$(FLAT_DIR)/jrx_link/parasitics/$(lastword $(subst _, ,$(1))).spef \
	    FLAT_TOP_SPEF=$(FLAT_DIR)/jrx_top/parasitics/$(lastword $(subst _, ,$(1))).spef \
	    FLAT_EXTRA_SDC="$(2)" timeout $(FLAT_TIME_LIMIT) \
	    sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl > $(@D)/session.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/session.log; echo "flat: $(1) failed"; exit 1; }
endef

$(FLAT_DIR)/%/summary.txt: $(FLAT_INPUTS)
	$(call flat_session,$*)

# Fault inputs: core_clk 2 ns short, and link 3's lane clock tree late
$(FLAT_FAULT_DIR)/timing/%/summary.txt: $(FLAT_INPUTS) scripts/flat_fault_setup.sdc
	$(call flat_session,$*,scripts/flat_fault_setup.sdc)

$(FLAT_FAULT_DIR)/clocks/%/summary.txt: $(FLAT_INPUTS) scripts/flat_fault_clock.sdc
	$(call flat_session,$*,scripts/flat_fault_clock.sdc)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every session is tried before the table is written, and the table fails
# on a session that did not complete.

# flat_check CHECK, FOLDER, RUNS
define flat_check
	@$(MAKE) --no-print-directory -f scripts/flat.mk -k -j $(FLAT_JOBS) $(foreach run,$(3),$(2)/$(run)/summary.txt); \
	status=$$?; \
	python3 scripts/flat_summary.py $(1) $(2) $(3) || status=1; \
	exit $$status
endef

check-flat-timing:
	$(call flat_check,timing,$(FLAT_DIR),$(FLAT_TIMING_RUNS))

check-clock-targets:
	$(call flat_check,clocks,$(FLAT_DIR),$(FLAT_CLOCK_RUNS))

# Must fail: setup of every core_clk path with 2 ns less
check-flat-timing-fault:
	$(call flat_check,timing,$(FLAT_FAULT_DIR)/timing,mode_a_slow)

# Must fail: rx_clk_6 skew, with link 3's lane registers about 1 ns late
check-clock-targets-fault:
	$(call flat_check,clocks,$(FLAT_FAULT_DIR)/clocks,mode_a_slow)
