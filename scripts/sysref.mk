# ============================================================================
# sysref.mk  SDF netlist check of the SYSREF capture edge
# ============================================================================

SYSREF_DIR          ?= build/sysref
SYSREF_TOP_DB       ?= build/jrx_top/results/6_final.odb
SYSREF_LINK_DB      ?= build/jrx_link/results/6_final.odb
SYSREF_TOP_NETLIST  ?= build/jrx_top/results/6_final.v
SYSREF_LINK_NETLIST ?= build/jrx_link/results/6_final.v
SYSREF_LINK_VIEWS   ?= build/jrx_link/views
# Sessions and simulations side by side, one thread each
SYSREF_JOBS         ?= 4
SYSREF_TIME_LIMIT   ?= 3600

# MODE:CORNER:ARRIVAL, SYSREF in ns after the device clock edge at its pin.
# The fault is SYSREF one mode A period after the latest allowed arrival,
# which must be taken one core edge later.
SYSREF_RUNS       := $(foreach mode,a b,$(foreach corner,slow fast,$(mode):$(corner):0.4 $(mode):$(corner):3.3))
SYSREF_FAULT_RUNS := a:slow:3.3 a:slow:10.572

SYSREF_SDF := $(foreach level,jrx_top jrx_link,$(foreach corner,slow fast,$(SYSREF_DIR)/$(level)/$(corner)/$(level).sdf))

.PHONY: sysref-sdf check-sysref-capture check-sysref-capture-fault

# ----------------------------------------------------------------------------
# SDF, one session per level and corner
# ----------------------------------------------------------------------------

# sysref_sdf LEVEL, CORNER, DATABASE
define sysref_sdf
	@mkdir -p $(@D)
	@echo "sysref: SDF of $(1) at the $(2) corner"
	@BLOCK=$(1) STAGE_DIR=$(@D) NUM_CORES=1 SYSREF_CORNER=$(2) SYSREF_DB=$(3) SYSREF_SDF=$@ \
	    SYSREF_VIEWS=$(SYSREF_LINK_VIEWS) \
	    openroad -no_init -no_splash -exit -threads 1 scripts/sysref_sdf.tcl > $(@D)/session.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/session.log; echo "sysref: SDF of $(1) at the $(2) corner failed"; exit 1; }
	@grep -q '^\[ERROR' $(@D)/session.log && { rm -f $@; grep '^\[ERROR' $(@D)/session.log; exit 1; } || true
endef

sysref-sdf: $(SYSREF_SDF)

$(SYSREF_DIR)/jrx_top/%/jrx_top.sdf: $(SYSREF_TOP_DB) $(SYSREF_LINK_VIEWS)/jrx_link_%.lib scripts/sysref_sdf.tcl flow/lib/flow.tcl
	$(call sysref_sdf,jrx_top,$*,$(SYSREF_TOP_DB))

$(SYSREF_DIR)/jrx_link/%/jrx_link.sdf: $(SYSREF_LINK_DB) scripts/sysref_sdf.tcl flow/lib/flow.tcl
	$(call sysref_sdf,jrx_link,$*,$(SYSREF_LINK_DB))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# sysref_check FOLDER, RUNS
define sysref_check
	@$(MAKE) --no-print-directory -f scripts/sysref.mk -j $(SYSREF_JOBS) sysref-sdf
	@python3 scripts/check_sysref_capture.py --top-netlist $(SYSREF_TOP_NETLIST) \
	    --link-netlist $(SYSREF_LINK_NETLIST) --sdf-dir $(SYSREF_DIR) --work $(1) \
	    --jobs $(SYSREF_JOBS) --time-limit $(SYSREF_TIME_LIMIT) $(2)
endef

check-sysref-capture:
	$(call sysref_check,$(SYSREF_DIR)/capture,$(SYSREF_RUNS))

# Must fail: SYSREF at 3.3 ns and at 3.3 ns plus one period
check-sysref-capture-fault:
	$(call sysref_check,$(SYSREF_DIR)/capture_fault,$(SYSREF_FAULT_RUNS))
