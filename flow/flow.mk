# ============================================================================
# flow.mk  Synthesis, floorplan and placement rules per block
# ============================================================================

RTL_FILES ?= $(wildcard rtl/*.sv)
NUM_CORES ?= 4
BUILD_DIR ?= build

LINK_DIR   := $(BUILD_DIR)/jrx_link
TOP_DIR    := $(BUILD_DIR)/jrx_top
FLOW_RECORD_DIR := $(BUILD_DIR)/flow
FLOW_MODES := mode_a mode_b shift

FLOW_LIB   := flow/lib/flow.tcl
LINK_SDC   := constraints/jrx_link.common.sdc constraints/jrx_link.flow.sdc
LINK_MODE_SDC := $(foreach mode,$(FLOW_MODES),constraints/jrx_link.$(mode).sdc)
TOP_SDC    := constraints/jrx_top.common.sdc constraints/jrx_top.flow.sdc
TOP_MODE_SDC  := $(foreach mode,$(FLOW_MODES),constraints/jrx_top.$(mode).sdc)

.PHONY: link-synth link-floorplan link-pdn link-gpl link-place link-timing \
        link-views top-synth top-floorplan top-pdn top-gpl top-place \
        top-timing floorplan-check cell-count flow-clean-link flow-clean-top

# Settings files read after a block's own, for trial runs
CONFIG_OVERRIDE ?=

# ----------------------------------------------------------------------------
# Checksum stamps
# ----------------------------------------------------------------------------
# Each stage depends on a stamp that holds the checksum of its inputs, and
# the stamp is rewritten only when that checksum changes. A stage therefore
# reruns when its inputs change in content, also when build/ comes back
# from an earlier session with older dates than the checkout.

FORCE:

define stage_checksum
	@mkdir -p $(@D)
	@{ echo "cores $(NUM_CORES)"; md5sum $(sort $(filter-out FORCE,$^)); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# openroad_stage BLOCK, STAGE, SCRIPT, more environment
define openroad_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	BLOCK=$(1) STAGE_DIR=$(BUILD_DIR)/$(1) NUM_CORES=$(NUM_CORES) CONFIG_OVERRIDE="$(CONFIG_OVERRIDE)" $(4) \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(3) \
	    > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -40 $(BUILD_DIR)/$(1)/logs/$(2).log; echo "$(1): $(2) failed"; exit 1; }; \
	echo "$(1): $(2) done in $$(( $$(date +%s) - start )) s"
endef

# yosys_stage BLOCK
define yosys_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "$(1): synthesis"
	@BLOCK=$(1) STAGE_DIR=$(BUILD_DIR)/$(1) RTL_FILES="$(RTL_FILES)" CONFIG_OVERRIDE="$(CONFIG_OVERRIDE)" TMPDIR=/tmp \
	    yosys -q -l $(BUILD_DIR)/$(1)/logs/synth.log -c flow/lib/synth.tcl \
	    || { tail -40 $(BUILD_DIR)/$(1)/logs/synth.log; echo "$(1): synthesis failed"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Link partition
# ----------------------------------------------------------------------------
# Databases go to results/ under ORFS's stage names, so that sign-off and
# the netlist checks find them where they expect.

LINK_CONFIG  := flow/jrx_link/config.tcl $(CONFIG_OVERRIDE)
LINK_RESULTS := $(LINK_DIR)/results
LINK_STAMPS  := $(LINK_DIR)/stamps
LINK_VIEWS   := $(LINK_DIR)/views

link-synth:     $(LINK_RESULTS)/1_synth.v
link-floorplan: $(LINK_RESULTS)/2_1_floorplan.odb
link-pdn:       $(LINK_RESULTS)/2_4_floorplan_pdn.odb
link-gpl:       $(LINK_RESULTS)/3_3_place_gp.odb
link-place:     $(LINK_RESULTS)/3_5_place_dp.odb

$(LINK_STAMPS)/1_synth.sum: $(RTL_FILES) flow/lib/synth.tcl $(LINK_CONFIG) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/1_synth.v: $(LINK_STAMPS)/1_synth.sum
	$(call yosys_stage,jrx_link)

$(LINK_STAMPS)/2_1_floorplan.sum: $(LINK_RESULTS)/1_synth.v flow/jrx_link/floorplan.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/2_1_floorplan.odb: $(LINK_STAMPS)/2_1_floorplan.sum
	$(call openroad_stage,jrx_link,floorplan,flow/jrx_link/floorplan.tcl)

$(LINK_STAMPS)/2_4_floorplan_pdn.sum: $(LINK_RESULTS)/2_1_floorplan.odb flow/jrx_link/pdn.tcl $(FLOW_LIB) $(LINK_CONFIG) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/2_4_floorplan_pdn.odb: $(LINK_STAMPS)/2_4_floorplan_pdn.sum
	$(call openroad_stage,jrx_link,pdn,flow/jrx_link/pdn.tcl)

$(LINK_STAMPS)/3_3_place_gp.sum: $(LINK_RESULTS)/2_4_floorplan_pdn.odb flow/lib/global_place.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/3_3_place_gp.odb: $(LINK_STAMPS)/3_3_place_gp.sum
	$(call openroad_stage,jrx_link,gpl,flow/lib/global_place.tcl)

$(LINK_STAMPS)/3_5_place_dp.sum: $(LINK_RESULTS)/3_3_place_gp.odb flow/lib/place.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/3_5_place_dp.odb: $(LINK_STAMPS)/3_5_place_dp.sum
	$(call openroad_stage,jrx_link,place,flow/lib/place.tcl)

# Placed timing, one session for each mode at the slow corner
link-timing: $(foreach mode,$(FLOW_MODES),$(FLOW_RECORD_DIR)/jrx_link_3_5_place_dp_$(mode)_slow.txt)
	@cat $^

$(FLOW_RECORD_DIR)/jrx_link_3_5_place_dp_%_slow.txt: $(LINK_RESULTS)/3_5_place_dp.odb flow/lib/timing.tcl $(LINK_MODE_SDC) constraints/jrx_link.common.sdc
	@mkdir -p $(FLOW_RECORD_DIR)
	$(call openroad_stage,jrx_link,timing_$*,flow/lib/timing.tcl,MODE=$* CORNER=slow TIMING_STAGE=3_5_place_dp RECORD_DIR=$(FLOW_RECORD_DIR))

# Floorplan and scan targets, held against the globally placed partition
FLOORPLAN_SETTINGS ?= $(LINK_CONFIG)
floorplan-check: $(LINK_RESULTS)/3_3_place_gp.odb
	@BLOCK=jrx_link STAGE_DIR=$(LINK_DIR) NUM_CORES=$(NUM_CORES) CHECK_DB=$(LINK_RESULTS)/3_3_place_gp.odb \
	    SETTINGS="$(FLOORPLAN_SETTINGS)" openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# Views of the placed partition for the top: one LEF, and one Liberty view
# per corner, each written in a session of its own
link-views: $(LINK_VIEWS)/jrx_link.lef $(foreach corner,slow typ fast,$(LINK_VIEWS)/jrx_link_$(corner).lib)

$(LINK_STAMPS)/views.sum: $(LINK_RESULTS)/3_5_place_dp.odb flow/lib/abstract.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_VIEWS)/jrx_link.lef $(LINK_VIEWS)/jrx_link_slow.lib &: $(LINK_STAMPS)/views.sum
	$(call openroad_stage,jrx_link,views_slow,flow/lib/abstract.tcl,CORNER=slow ABSTRACT_STAGE=3_5_place_dp)
$(LINK_VIEWS)/jrx_link_typ.lib: $(LINK_STAMPS)/views.sum
	$(call openroad_stage,jrx_link,views_typ,flow/lib/abstract.tcl,CORNER=typ ABSTRACT_STAGE=3_5_place_dp)
$(LINK_VIEWS)/jrx_link_fast.lib: $(LINK_STAMPS)/views.sum
	$(call openroad_stage,jrx_link,views_fast,flow/lib/abstract.tcl,CORNER=fast ABSTRACT_STAGE=3_5_place_dp)

flow-clean-link:
	rm -rf $(LINK_DIR)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_CONFIG  := flow/jrx_top/config.tcl $(CONFIG_OVERRIDE)
TOP_RESULTS := $(TOP_DIR)/results
TOP_STAMPS  := $(TOP_DIR)/stamps
TOP_VIEWS   := $(LINK_VIEWS)/jrx_link.lef $(LINK_VIEWS)/jrx_link_slow.lib

# Sign-off reads every corner's view of the partition with the top's netlist
top-synth:     $(TOP_RESULTS)/1_synth.v link-views
top-floorplan: $(TOP_RESULTS)/2_1_floorplan.odb
top-pdn:       $(TOP_RESULTS)/2_4_floorplan_pdn.odb
top-gpl:       $(TOP_RESULTS)/3_3_place_gp.odb
top-place:     $(TOP_RESULTS)/3_5_place_dp.odb

$(TOP_STAMPS)/1_synth.sum: $(RTL_FILES) flow/lib/synth.tcl $(TOP_CONFIG) $(LINK_VIEWS)/jrx_link_slow.lib FORCE
	$(stage_checksum)
$(TOP_RESULTS)/1_synth.v: $(TOP_STAMPS)/1_synth.sum
	$(call yosys_stage,jrx_top)

$(TOP_STAMPS)/2_1_floorplan.sum: $(TOP_RESULTS)/1_synth.v flow/jrx_top/floorplan.tcl $(FLOW_LIB) $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEWS) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_STAMPS)/2_1_floorplan.sum
	$(call openroad_stage,jrx_top,floorplan,flow/jrx_top/floorplan.tcl)

$(TOP_STAMPS)/2_4_floorplan_pdn.sum: $(TOP_RESULTS)/2_1_floorplan.odb flow/jrx_top/pdn.tcl $(FLOW_LIB) $(TOP_CONFIG) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(TOP_STAMPS)/2_4_floorplan_pdn.sum
	$(call openroad_stage,jrx_top,pdn,flow/jrx_top/pdn.tcl)

$(TOP_STAMPS)/3_3_place_gp.sum: $(TOP_RESULTS)/2_4_floorplan_pdn.odb flow/lib/global_place.tcl $(FLOW_LIB) $(TOP_CONFIG) $(TOP_SDC) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/3_3_place_gp.sum
	$(call openroad_stage,jrx_top,gpl,flow/lib/global_place.tcl)

$(TOP_STAMPS)/3_5_place_dp.sum: $(TOP_RESULTS)/3_3_place_gp.odb flow/lib/place.tcl $(FLOW_LIB) $(TOP_CONFIG) $(TOP_SDC) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_STAMPS)/3_5_place_dp.sum
	$(call openroad_stage,jrx_top,place,flow/lib/place.tcl)

# Placed timing of the top, with the partitions by their slow views
top-timing: $(foreach mode,$(FLOW_MODES),$(FLOW_RECORD_DIR)/jrx_top_3_5_place_dp_$(mode)_slow.txt)
	@cat $^

$(FLOW_RECORD_DIR)/jrx_top_3_5_place_dp_%_slow.txt: $(TOP_RESULTS)/3_5_place_dp.odb flow/lib/timing.tcl $(TOP_MODE_SDC) constraints/jrx_top.common.sdc
	@mkdir -p $(FLOW_RECORD_DIR)
	$(call openroad_stage,jrx_top,timing_$*,flow/lib/timing.tcl,MODE=$* CORNER=slow TIMING_STAGE=3_5_place_dp RECORD_DIR=$(FLOW_RECORD_DIR))

flow-clean-top:
	rm -rf $(TOP_DIR)

# ----------------------------------------------------------------------------
# Cell count
# ----------------------------------------------------------------------------
# Logic cells without buffers and ties, per level and for the whole design

cell-count: $(LINK_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_1_floorplan.odb
	@mkdir -p $(FLOW_RECORD_DIR)
	@link=$$(awk '$$1 == "logic" {print $$2}' $(LINK_DIR)/cell_count.txt); \
	top=$$(awk '$$1 == "logic" {print $$2}' $(TOP_DIR)/cell_count.txt); \
	printf "jrx_link  %6d per partition\njrx_top   %6d\ntotal     %6d (four partitions and the top)\n" \
	    $$link $$top $$((4 * link + top)) | tee $(FLOW_RECORD_DIR)/cell_count.txt
