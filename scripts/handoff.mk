# ============================================================================
# handoff.mk  Hand-off views of both levels and their checks
# ============================================================================

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_WORK    ?= $(BUILD_DIR)/handoff_work
ABSTRACT_DIR    ?= $(BUILD_DIR)/abstract_check
# Sessions side by side under make -j, one thread each
HANDOFF_THREADS ?= 1
PYTHON_EXE      ?= python3

HANDOFF_LEVELS  := jrx_link jrx_top
HANDOFF_CORNERS := slow typ fast
TOP_VIEW_DIR    := $(TOP_DIR)/views
PIN_MAP         := $(PLATFORM_DIR)/sg13g2.map

.PHONY: handoff handoff-collect top-views check-abstracts check-abstracts-fault \
        check-handoff-gds check-handoff-gds-fault

# handoff_session LEVEL, LOG, SCRIPT, environment
define handoff_session
	@mkdir -p $(BUILD_DIR)/$(1)/logs
	@echo "$(1): $(2)"
	@BLOCK=$(1) STAGE_DIR=$(BUILD_DIR)/$(1) NUM_CORES=$(HANDOFF_THREADS) $(4) \
	    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(3) \
	    > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/$(1)/logs/$(2).log; echo "$(1): $(2) failed"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The flat extraction writes the kit's nominal parasitics beside its slow
# and fast copies, and they are handed off as the typical corner.

$(FLAT_DIR)/%/parasitics/nominal.spef: $(FLAT_DIR)/%/parasitics/slow.spef
	@test -s $@ || { echo "handoff: $@ was not written by the extraction"; exit 1; }

handoff_spef = $(FLAT_DIR)/$(1)/parasitics/$(if $(filter typ,$(2)),nominal,$(2)).spef

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------
# One LEF, and one Liberty view per corner, each written in a session of
# its own on the parasitics of the flat extraction

TOP_VIEW_INPUTS := $(TOP_RESULTS)/6_final.odb scripts/handoff_views.tcl scripts/handoff_top_view.sdc \
                   $(FLOW_LIB) $(TOP_CONFIG)

top-views: $(TOP_VIEW_DIR)/jrx_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/jrx_top_$(corner).lib)

$(TOP_VIEW_DIR)/jrx_top.lef $(TOP_VIEW_DIR)/jrx_top_slow.lib &: $(TOP_VIEW_INPUTS) \
        $(call handoff_spef,jrx_top,slow) $(LINK_VIEWS)/jrx_link_slow.lib
	$(call handoff_session,jrx_top,views_slow,scripts/handoff_views.tcl,CORNER=slow VIEW_SPEF=$(call handoff_spef,jrx_top,slow))

$(TOP_VIEW_DIR)/jrx_top_typ.lib: $(TOP_VIEW_INPUTS) $(call handoff_spef,jrx_top,typ) $(LINK_VIEWS)/jrx_link_typ.lib
	$(call handoff_session,jrx_top,views_typ,scripts/handoff_views.tcl,CORNER=typ VIEW_SPEF=$(call handoff_spef,jrx_top,typ))

$(TOP_VIEW_DIR)/jrx_top_fast.lib: $(TOP_VIEW_INPUTS) $(call handoff_spef,jrx_top,fast) $(LINK_VIEWS)/jrx_link_fast.lib
	$(call handoff_session,jrx_top,views_fast,scripts/handoff_views.tcl,CORNER=fast VIEW_SPEF=$(call handoff_spef,jrx_top,fast))

# ----------------------------------------------------------------------------
# Netlists and constraints of both levels
# ----------------------------------------------------------------------------
# Each mode's constraints are read on the routed level and written out as
# one self-contained file, with the reference registers of the slow corner

$(HANDOFF_WORK)/jrx_link/jrx_link.v $(HANDOFF_WORK)/jrx_link/jrx_link_power.v &: \
        $(LINK_RESULTS)/6_final.odb scripts/handoff_netlist.tcl
	$(call handoff_session,jrx_link,handoff_netlist,scripts/handoff_netlist.tcl,HANDOFF_OUT=$(HANDOFF_WORK)/jrx_link)

$(HANDOFF_WORK)/jrx_top/jrx_top.v $(HANDOFF_WORK)/jrx_top/jrx_top_power.v &: \
        $(TOP_RESULTS)/6_final.odb scripts/handoff_netlist.tcl
	$(call handoff_session,jrx_top,handoff_netlist,scripts/handoff_netlist.tcl,HANDOFF_OUT=$(HANDOFF_WORK)/jrx_top)

$(HANDOFF_WORK)/jrx_link/jrx_link.%.sdc: $(LINK_RESULTS)/6_final.odb $(call handoff_spef,jrx_link,slow) \
        scripts/handoff_sdc.tcl constraints/jrx_link.%.sdc constraints/jrx_link.common.sdc
	$(call handoff_session,jrx_link,handoff_sdc_$*,scripts/handoff_sdc.tcl,MODE=$* \
	    HANDOFF_SPEF=$(call handoff_spef,jrx_link,slow) HANDOFF_OUT=$(HANDOFF_WORK)/jrx_link)

$(HANDOFF_WORK)/jrx_top/jrx_top.%.sdc: $(TOP_RESULTS)/6_final.odb $(call handoff_spef,jrx_top,slow) \
        $(LINK_VIEWS)/jrx_link_slow.lib scripts/handoff_sdc.tcl constraints/jrx_top.%.sdc constraints/jrx_top.common.sdc
	$(call handoff_session,jrx_top,handoff_sdc_$*,scripts/handoff_sdc.tcl,MODE=$* \
	    HANDOFF_SPEF=$(call handoff_spef,jrx_top,slow) HANDOFF_OUT=$(HANDOFF_WORK)/jrx_top)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# SOURCE=DESTINATION for each file, the destination under HANDOFF_DIR

handoff_views = $(if $(filter jrx_top,$(1)),$(TOP_VIEW_DIR),$(LINK_VIEWS))
HANDOFF_PAIRS := $(foreach level,$(HANDOFF_LEVELS), \
    $(BUILD_DIR)/$(level)/results/6_final.gds=$(level)/$(level).gds \
    $(HANDOFF_WORK)/$(level)/$(level).v=$(level)/$(level).v \
    $(HANDOFF_WORK)/$(level)/$(level)_power.v=$(level)/$(level)_power.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner))=$(level)/$(level)_$(corner).spef) \
    $(foreach mode,$(FLOW_MODES),$(HANDOFF_WORK)/$(level)/$(level).$(mode).sdc=$(level)/$(level).$(mode).sdc) \
    $(call handoff_views,$(level))/$(level).lef=$(level)/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(level))/$(level)_$(corner).lib=$(level)/$(level)_$(corner).lib))
HANDOFF_SOURCES := $(foreach pair,$(HANDOFF_PAIRS),$(firstword $(subst =, ,$(pair))))

# handoff_collect HOW
define handoff_collect
	@HANDOFF_TOP_MANIFEST=$(TOP_RESULTS)/6_final.manifest HANDOFF_LINK_MANIFEST=$(LINK_RESULTS)/6_final.manifest \
	    PYTHON_EXE=$(PYTHON_EXE) bash scripts/handoff_collect.sh $(HANDOFF_DIR) "$(1)" $(HANDOFF_PAIRS)
endef

handoff: link-final link-views top-final flat-parasitics top-views $(HANDOFF_SOURCES)
	$(call handoff_collect,rebuilt by make handoff)

# Collects and checks what the build folder holds, without rebuilding
handoff-collect:
	$(call handoff_collect,collected by make handoff-collect and not rebuilt)

# ----------------------------------------------------------------------------
# Merged GDS
# ----------------------------------------------------------------------------

check-handoff-gds: $(TOP_RESULTS)/6_final.gds $(LINK_RESULTS)/6_final.gds
	@$(PYTHON_EXE) scripts/handoff_gds.py \
	    --top jrx_top $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.manifest \
	    --partition jrx_link $(LINK_RESULTS)/6_final.gds $(LINK_RESULTS)/6_final.manifest

# Must fail: the partition cell of the merged GDS has lost its shapes
check-handoff-gds-fault: $(TOP_RESULTS)/6_final.gds $(LINK_RESULTS)/6_final.gds
	@mkdir -p $(ABSTRACT_DIR)/fault
	@$(PYTHON_EXE) -c 'import pya, sys; layout = pya.Layout(); layout.read(sys.argv[1]); \
	    layout.cell("jrx_link").clear_shapes(); layout.write(sys.argv[2])' \
	    $(TOP_RESULTS)/6_final.gds $(ABSTRACT_DIR)/fault/jrx_top_hollow.gds
	@$(PYTHON_EXE) scripts/handoff_gds.py \
	    --top jrx_top $(ABSTRACT_DIR)/fault/jrx_top_hollow.gds $(TOP_RESULTS)/6_final.manifest \
	    --partition jrx_link $(LINK_RESULTS)/6_final.gds $(LINK_RESULTS)/6_final.manifest

# ----------------------------------------------------------------------------
# Abstracts of the top against the routed top
# ----------------------------------------------------------------------------
# The LEF pins against the GDS, and the port timing of each Liberty view
# against the flat netlists with their parasitics, at slow and fast

ABSTRACT_CORNERS := slow fast
ABSTRACT_TIMING  := scripts/handoff_abstract_timing.tcl scripts/handoff_top_view.sdc

# abstract_session FIGURES, CORNER, environment
define abstract_session
	@mkdir -p $(ABSTRACT_DIR)
	@echo "abstracts: $(notdir $(1))"
	@ABSTRACT_FIGURES=$(1) ABSTRACT_CORNER=$(2) $(3) \
	    sta -threads 1 -no_init -no_splash -exit scripts/handoff_abstract_timing.tcl \
	    > $(basename $(1)).log 2>&1 \
	    || { rm -f $(1); tail -20 $(basename $(1)).log; echo "abstracts: $(notdir $(1)) failed"; exit 1; }
endef

$(ABSTRACT_DIR)/flat_%.txt: $(HANDOFF_WORK)/jrx_top/jrx_top.v $(HANDOFF_WORK)/jrx_link/jrx_link.v \
        $(FLAT_DIR)/jrx_top/parasitics/%.spef $(FLAT_DIR)/jrx_link/parasitics/%.spef $(ABSTRACT_TIMING)
	$(call abstract_session,$@,$*,ABSTRACT_SIDE=flat \
	    ABSTRACT_TOP_NETLIST=$(HANDOFF_WORK)/jrx_top/jrx_top.v ABSTRACT_LINK_NETLIST=$(HANDOFF_WORK)/jrx_link/jrx_link.v \
	    ABSTRACT_TOP_SPEF=$(FLAT_DIR)/jrx_top/parasitics/$*.spef ABSTRACT_LINK_SPEF=$(FLAT_DIR)/jrx_link/parasitics/$*.spef)

$(ABSTRACT_DIR)/view_%.txt: $(TOP_VIEW_DIR)/jrx_top_%.lib $(ABSTRACT_TIMING)
	$(call abstract_session,$@,$*,ABSTRACT_SIDE=view ABSTRACT_LIB=$(TOP_VIEW_DIR)/jrx_top_$*.lib)

# abstract_check LEF, FLAT FIGURES, VIEW FIGURES: every part is tried
# before the verdict
define abstract_check
	@status=0; \
	$(PYTHON_EXE) scripts/handoff_pins.py --lef $(1) --gds $(TOP_RESULTS)/6_final.gds \
	    --map $(PIN_MAP) --cell jrx_top || status=1; \
	for pair in $(join $(addsuffix =,$(2)),$(3)); do \
	    python3 scripts/handoff_abstract_compare.py --flat $${pair%%=*} --view $${pair#*=} \
	        --table $${pair#*=}.table || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-abstracts: FAIL"; exit 1; fi; \
	echo "check-abstracts: PASS"
endef

check-abstracts: $(TOP_VIEW_DIR)/jrx_top.lef $(TOP_RESULTS)/6_final.gds \
        $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/flat_$(corner).txt $(ABSTRACT_DIR)/view_$(corner).txt)
	$(call abstract_check,$(TOP_VIEW_DIR)/jrx_top.lef,$(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/flat_$(corner).txt),$(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_DIR)/view_$(corner).txt))

# Bad inputs: the LEF with sysref moved 2 um north, and the fast view
# timed as if it were the slow one
$(ABSTRACT_DIR)/fault/jrx_top_moved.lef: $(TOP_VIEW_DIR)/jrx_top.lef
	@mkdir -p $(@D)
	@awk '$$0 == "  PIN sysref" {inside = 1} inside && $$1 == "RECT" {$$3 += 2; $$5 += 2} \
	    $$0 == "  END sysref" {inside = 0} {print}' $< > $@

$(ABSTRACT_DIR)/fault/view_slow.txt: $(TOP_VIEW_DIR)/jrx_top_fast.lib $(ABSTRACT_TIMING)
	$(call abstract_session,$@,slow,ABSTRACT_SIDE=view ABSTRACT_LIB=$(TOP_VIEW_DIR)/jrx_top_fast.lib)

# Must fail, on both parts
check-abstracts-fault: $(ABSTRACT_DIR)/fault/jrx_top_moved.lef $(TOP_RESULTS)/6_final.gds \
        $(ABSTRACT_DIR)/flat_slow.txt $(ABSTRACT_DIR)/fault/view_slow.txt
	$(call abstract_check,$(ABSTRACT_DIR)/fault/jrx_top_moved.lef,$(ABSTRACT_DIR)/flat_slow.txt,$(ABSTRACT_DIR)/fault/view_slow.txt)
