# ============================================================================
# flow.mk  Implementation rules per block, synthesis to GDS and views
# ============================================================================

RTL_FILES ?= $(wildcard rtl/*.sv)
# The thread count is part of every stage's checksum, because the placer
# and the router give other results on other counts
NUM_CORES ?= 8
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
        link-cts link-route link-eco link-final link-final-timing link-views \
        top-synth top-floorplan top-pdn top-gpl top-place top-timing \
        floorplan-check cell-count flow-clean-link flow-clean-top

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

$(LINK_STAMPS)/3_5_place_dp.sum: $(LINK_RESULTS)/3_3_place_gp.odb flow/lib/place.tcl $(wildcard flow/lib/scan_stitch.tcl) $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/3_5_place_dp.odb: $(LINK_STAMPS)/3_5_place_dp.sum
	$(call openroad_stage,jrx_link,place,flow/lib/place.tcl)

# Clock trees in one session at the slow corner, then setup and hold
# repair at the slow and the fast corner together
link-cts:   $(LINK_RESULTS)/4_1_cts.odb
link-route: $(LINK_RESULTS)/5_2_route.odb
link-eco:   $(LINK_RESULTS)/5_3_eco.odb
link-final: $(LINK_RESULTS)/6_final.odb $(LINK_RESULTS)/6_final.gds

$(LINK_STAMPS)/4_1_cts_tree.sum: $(LINK_RESULTS)/3_5_place_dp.odb flow/lib/cts.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/4_1_cts_tree.odb: $(LINK_STAMPS)/4_1_cts_tree.sum
	$(call openroad_stage,jrx_link,cts_tree,flow/lib/cts.tcl)

$(LINK_STAMPS)/4_1_cts.sum: $(LINK_RESULTS)/4_1_cts_tree.odb flow/lib/cts_repair.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/4_1_cts.odb: $(LINK_STAMPS)/4_1_cts.sum
	$(call openroad_stage,jrx_link,cts_repair,flow/lib/cts_repair.tcl)

$(LINK_STAMPS)/5_1_grt.sum: $(LINK_RESULTS)/4_1_cts.odb flow/lib/global_route.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/5_1_grt.odb: $(LINK_STAMPS)/5_1_grt.sum
	$(call openroad_stage,jrx_link,grt,flow/lib/global_route.tcl)

$(LINK_STAMPS)/5_2_route.sum: $(LINK_RESULTS)/5_1_grt.odb flow/lib/detail_route.tcl $(FLOW_LIB) $(LINK_CONFIG) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/5_2_route.odb: $(LINK_STAMPS)/5_2_route.sum
	$(call openroad_stage,jrx_link,route,flow/lib/detail_route.tcl)

# Setup, hold and limit repair on the extracted wires, rerouted in place.
# The first pass also delays the early lane clock leaves, and the second
# repairs again on the wires that the first one routed.
$(LINK_STAMPS)/5_3_eco_skew.sum: $(LINK_RESULTS)/5_2_route.odb flow/lib/eco.tcl flow/jrx_link/eco.tcl scripts/flat_extract.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/5_3_eco_skew.odb: $(LINK_STAMPS)/5_3_eco_skew.sum
	$(call openroad_stage,jrx_link,eco_skew,flow/lib/eco.tcl,FROM_STAGE=5_2_route TO_STAGE=5_3_eco_skew)

$(LINK_STAMPS)/5_3_eco.sum: $(LINK_RESULTS)/5_3_eco_skew.odb flow/lib/eco.tcl flow/jrx_link/eco.tcl scripts/flat_extract.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/5_3_eco.odb: $(LINK_STAMPS)/5_3_eco.sum
	$(call openroad_stage,jrx_link,eco,flow/lib/eco.tcl,FROM_STAGE=5_3_eco_skew TO_STAGE=5_3_eco)

$(LINK_STAMPS)/6_final.sum: $(LINK_RESULTS)/5_3_eco.odb flow/lib/final.tcl $(FLOW_LIB) $(LINK_CONFIG) FORCE
	$(stage_checksum)
$(LINK_RESULTS)/6_final.odb: $(LINK_STAMPS)/6_final.sum
	$(call openroad_stage,jrx_link,final,flow/lib/final.tcl)

# The stream reads the final DEF with the platform's layer map, merges the
# kit's cell and SRAM layouts and holds the result to the database
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
$(LINK_RESULTS)/6_final.gds: $(LINK_RESULTS)/6_final.odb flow/lib/stream.py
	@echo "jrx_link: stream"
	@klayout -zz -rd top=jrx_link \
	    -rd def_file=$(LINK_RESULTS)/6_final.def -rd manifest_file=$(LINK_RESULTS)/6_final.manifest \
	    -rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd out_file=$@ -r flow/lib/stream.py > $(LINK_DIR)/logs/stream.log 2>&1 \
	    || { tail -20 $(LINK_DIR)/logs/stream.log; echo "jrx_link: stream failed"; exit 1; }
	@tail -1 $(LINK_DIR)/logs/stream.log

# Final timing, one session for each mode and corner, on extracted wires
FINAL_CORNERS := slow fast
link-final-timing: $(foreach mode,$(FLOW_MODES),$(foreach corner,$(FINAL_CORNERS),$(FLOW_RECORD_DIR)/jrx_link_6_final_$(mode)_$(corner).txt))
	@cat $^

$(FLOW_RECORD_DIR)/jrx_link_6_final_%.txt: $(LINK_RESULTS)/6_final.odb flow/lib/timing.tcl $(LINK_MODE_SDC) constraints/jrx_link.common.sdc
	@mkdir -p $(FLOW_RECORD_DIR)
	$(call openroad_stage,jrx_link,timing_final_$*,flow/lib/timing.tcl,MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CORNER=$(lastword $(subst _, ,$*)) TIMING_STAGE=6_final RECORD_DIR=$(FLOW_RECORD_DIR))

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

# Views of the routed partition for the top: one LEF, and one Liberty view
# per corner, each written in a session of its own. LINK_VIEW_STAGE can
# name an earlier stage (3_5_place_dp, 4_1_cts), so that the top starts
# before the partition is routed. Such views lack the routed wires.
LINK_VIEW_STAGE ?= 6_final
link-views: $(LINK_VIEWS)/jrx_link.lef $(foreach corner,slow typ fast,$(LINK_VIEWS)/jrx_link_$(corner).lib)

$(LINK_STAMPS)/views.sum: $(LINK_RESULTS)/$(LINK_VIEW_STAGE).odb flow/lib/abstract.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(LINK_VIEWS)/jrx_link.lef $(LINK_VIEWS)/jrx_link_slow.lib &: $(LINK_STAMPS)/views.sum
	$(call openroad_stage,jrx_link,views_slow,flow/lib/abstract.tcl,CORNER=slow ABSTRACT_STAGE=$(LINK_VIEW_STAGE))
$(LINK_VIEWS)/jrx_link_typ.lib: $(LINK_STAMPS)/views.sum
	$(call openroad_stage,jrx_link,views_typ,flow/lib/abstract.tcl,CORNER=typ ABSTRACT_STAGE=$(LINK_VIEW_STAGE))
$(LINK_VIEWS)/jrx_link_fast.lib: $(LINK_STAMPS)/views.sum
	$(call openroad_stage,jrx_link,views_fast,flow/lib/abstract.tcl,CORNER=fast ABSTRACT_STAGE=$(LINK_VIEW_STAGE))

flow-clean-link:
	rm -rf $(LINK_DIR)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_CONFIG  := flow/jrx_top/config.tcl $(CONFIG_OVERRIDE)
TOP_RESULTS := $(TOP_DIR)/results
TOP_STAMPS  := $(TOP_DIR)/stamps
# The top's repair at the fast corner and its sign-off read every corner's
# view of the partition
TOP_VIEWS   := $(LINK_VIEWS)/jrx_link.lef $(foreach corner,slow typ fast,$(LINK_VIEWS)/jrx_link_$(corner).lib)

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
