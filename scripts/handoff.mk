# ============================================================================
# handoff.mk  Hand-off views of both levels and their checks
# ============================================================================

# The release is the routed build of rtl/ at both levels
HANDOFF_RELEASE      := 1.4
RELEASE_NOTE         := release 1.4
RELEASE_LINK_RESULTS := $(LINK_RESULTS)
RELEASE_LINK_VIEWS   := $(LINK_VIEWS)
RELEASE_TOP_GDS      := $(TOP_RESULTS)/6_final.gds
RELEASE_PARASITICS   := $(BUILD_DIR)/flat
RELEASE_MADE_BY      := make link-final link-views top-final flat-parasitics
RELEASE_BUILD        := link-final link-views top-final flat-parasitics
HANDOFF_DIR          ?= $(BUILD_DIR)/handoff

RELEASE_DIR     := $(BUILD_DIR)/release_$(HANDOFF_RELEASE)
HANDOFF_WORK    := $(RELEASE_DIR)/work
ABSTRACT_DIR    := $(RELEASE_DIR)/abstract_check
# Sessions side by side under make -j, one thread each
HANDOFF_THREADS ?= 1
PYTHON_EXE      ?= python3

HANDOFF_LEVELS  := jrx_link jrx_top
HANDOFF_CORNERS := slow typ fast
TOP_VIEW_DIR    := $(RELEASE_DIR)/jrx_top/views
PIN_MAP         := $(PLATFORM_DIR)/sg13g2.map

HANDOFF_TARGETS := handoff handoff-views handoff-collect top-views check-abstracts check-abstracts-fault \
                   check-handoff-gds check-handoff-gds-fault

.PHONY: $(HANDOFF_TARGETS)

# handoff_session LEVEL, LOG, SCRIPT, environment
define handoff_session
	@mkdir -p $(RELEASE_DIR)/$(1)/logs
	@echo "$(1) $(HANDOFF_RELEASE): $(2)"
	@BLOCK=$(1) STAGE_DIR=$(RELEASE_DIR)/$(1) NUM_CORES=$(HANDOFF_THREADS) $(4) \
	    openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) $(3) \
	    > $(RELEASE_DIR)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -20 $(RELEASE_DIR)/$(1)/logs/$(2).log; echo "$(1) $(HANDOFF_RELEASE): $(2) failed"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Release folder
# ----------------------------------------------------------------------------
# The sessions run in build/release_N, whose files are links to the routed
# results. flow.tcl takes the partition's views from the folder beside the
# stage folder, so the top is timed on the release's partition views.
# The links depend on no flow target, because the flow's stage checksums
# hold paths and would rebuild the databases under another folder.

# DESTINATION=SOURCE, the destination under RELEASE_DIR
RELEASE_INPUTS := \
    $(foreach file,6_final.odb 6_final.gds 6_final.manifest,jrx_link/results/$(file)=$(RELEASE_LINK_RESULTS)/$(file)) \
    $(foreach file,jrx_link.lef $(foreach corner,$(HANDOFF_CORNERS),jrx_link_$(corner).lib), \
        jrx_link/views/$(file)=$(RELEASE_LINK_VIEWS)/$(file)) \
    jrx_top/results/6_final.odb=$(TOP_RESULTS)/6_final.odb \
    jrx_top/results/6_final.manifest=$(TOP_RESULTS)/6_final.manifest \
    jrx_top/results/6_final.gds=$(RELEASE_TOP_GDS) \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow nominal fast, \
        parasitics/$(level)/$(corner).spef=$(RELEASE_PARASITICS)/$(level)/parasitics/$(corner).spef))
RELEASE_LINKS  := $(foreach pair,$(RELEASE_INPUTS),$(RELEASE_DIR)/$(firstword $(subst =, ,$(pair))))

release_source = $(lastword $(subst =, ,$(filter $(1)=%,$(RELEASE_INPUTS))))

# A link is checked on every run but keeps the date of its source, so that
# only the views of a changed source are written again
$(RELEASE_LINKS): $(RELEASE_DIR)/%: FORCE
	@source=$(call release_source,$*); \
	test -s $$source || { echo "handoff: $$source is missing ($(RELEASE_MADE_BY))"; exit 1; }; \
	mkdir -p $(@D); \
	[ "$$(readlink -f $@)" = "$$(readlink -f $$source)" ] || ln -sfr $$source $@

# The flat extraction writes the kit's nominal parasitics beside its slow
# and fast copies, and they are handed off as the typical corner.
handoff_spef = $(RELEASE_DIR)/parasitics/$(1)/$(if $(filter typ,$(2)),nominal,$(2)).spef

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------
# One LEF, and one Liberty view per corner, each written in a session of
# its own on the parasitics of the flat extraction. The partition's arcs
# are part of the view, so it is written again for every release.

TOP_VIEW_INPUTS := $(RELEASE_DIR)/jrx_top/results/6_final.odb scripts/handoff_views.tcl \
                   scripts/handoff_top_view.sdc $(FLOW_LIB) $(TOP_CONFIG)

top-views: $(TOP_VIEW_DIR)/jrx_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/jrx_top_$(corner).lib)

$(TOP_VIEW_DIR)/jrx_top.lef $(TOP_VIEW_DIR)/jrx_top_slow.lib &: $(TOP_VIEW_INPUTS) \
        $(call handoff_spef,jrx_top,slow) $(RELEASE_DIR)/jrx_link/views/jrx_link_slow.lib
	$(call handoff_session,jrx_top,views_slow,scripts/handoff_views.tcl,CORNER=slow VIEW_SPEF=$(call handoff_spef,jrx_top,slow))

$(TOP_VIEW_DIR)/jrx_top_typ.lib: $(TOP_VIEW_INPUTS) $(call handoff_spef,jrx_top,typ) $(RELEASE_DIR)/jrx_link/views/jrx_link_typ.lib
	$(call handoff_session,jrx_top,views_typ,scripts/handoff_views.tcl,CORNER=typ VIEW_SPEF=$(call handoff_spef,jrx_top,typ))

$(TOP_VIEW_DIR)/jrx_top_fast.lib: $(TOP_VIEW_INPUTS) $(call handoff_spef,jrx_top,fast) $(RELEASE_DIR)/jrx_link/views/jrx_link_fast.lib
	$(call handoff_session,jrx_top,views_fast,scripts/handoff_views.tcl,CORNER=fast VIEW_SPEF=$(call handoff_spef,jrx_top,fast))

# ----------------------------------------------------------------------------
# Netlists and constraints of both levels
# ----------------------------------------------------------------------------
# Each mode's constraints are read on the routed level and written out as
# one self-contained file, with the reference registers of the slow corner

$(HANDOFF_WORK)/jrx_link/jrx_link.v $(HANDOFF_WORK)/jrx_link/jrx_link_power.v &: \
        $(RELEASE_DIR)/jrx_link/results/6_final.odb scripts/handoff_netlist.tcl
	$(call handoff_session,jrx_link,handoff_netlist,scripts/handoff_netlist.tcl,HANDOFF_OUT=$(HANDOFF_WORK)/jrx_link)

$(HANDOFF_WORK)/jrx_top/jrx_top.v $(HANDOFF_WORK)/jrx_top/jrx_top_power.v &: \
        $(RELEASE_DIR)/jrx_top/results/6_final.odb scripts/handoff_netlist.tcl
	$(call handoff_session,jrx_top,handoff_netlist,scripts/handoff_netlist.tcl,HANDOFF_OUT=$(HANDOFF_WORK)/jrx_top)

$(HANDOFF_WORK)/jrx_link/jrx_link.%.sdc: $(RELEASE_DIR)/jrx_link/results/6_final.odb $(call handoff_spef,jrx_link,slow) \
        scripts/handoff_sdc.tcl constraints/jrx_link.%.sdc constraints/jrx_link.common.sdc
	$(call handoff_session,jrx_link,handoff_sdc_$*,scripts/handoff_sdc.tcl,MODE=$* \
	    HANDOFF_SPEF=$(call handoff_spef,jrx_link,slow) HANDOFF_OUT=$(HANDOFF_WORK)/jrx_link)

$(HANDOFF_WORK)/jrx_top/jrx_top.%.sdc: $(RELEASE_DIR)/jrx_top/results/6_final.odb $(call handoff_spef,jrx_top,slow) \
        $(RELEASE_DIR)/jrx_link/views/jrx_link_slow.lib scripts/handoff_sdc.tcl \
        constraints/jrx_top.%.sdc constraints/jrx_top.common.sdc
	$(call handoff_session,jrx_top,handoff_sdc_$*,scripts/handoff_sdc.tcl,MODE=$* \
	    HANDOFF_SPEF=$(call handoff_spef,jrx_top,slow) HANDOFF_OUT=$(HANDOFF_WORK)/jrx_top)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# SOURCE=DESTINATION for each file, the destination under HANDOFF_DIR

HANDOFF_PAIRS := $(foreach level,$(HANDOFF_LEVELS), \
    $(RELEASE_DIR)/$(level)/results/6_final.gds=$(level)/$(level).gds \
    $(HANDOFF_WORK)/$(level)/$(level).v=$(level)/$(level).v \
    $(HANDOFF_WORK)/$(level)/$(level)_power.v=$(level)/$(level)_power.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(level),$(corner))=$(level)/$(level)_$(corner).spef) \
    $(foreach mode,$(FLOW_MODES),$(HANDOFF_WORK)/$(level)/$(level).$(mode).sdc=$(level)/$(level).$(mode).sdc) \
    $(RELEASE_DIR)/$(level)/views/$(level).lef=$(level)/$(level).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_DIR)/$(level)/views/$(level)_$(corner).lib=$(level)/$(level)_$(corner).lib))
HANDOFF_SOURCES := $(foreach pair,$(HANDOFF_PAIRS),$(firstword $(subst =, ,$(pair))))

# handoff_collect HOW
define handoff_collect
	@HANDOFF_TOP_MANIFEST=$(RELEASE_DIR)/jrx_top/results/6_final.manifest \
	    HANDOFF_LINK_MANIFEST=$(RELEASE_DIR)/jrx_link/results/6_final.manifest \
	    PYTHON_EXE=$(PYTHON_EXE) bash scripts/handoff_collect.sh $(HANDOFF_DIR) "$(RELEASE_NOTE), $(1)" $(HANDOFF_PAIRS)
endef

# The release's databases are made first in the build folder, where the
# flow's stage checksums leave current stages alone, then its views
handoff:
	@$(MAKE) --no-print-directory $(RELEASE_BUILD)
	@$(MAKE) --no-print-directory handoff-views

handoff-views: $(RELEASE_LINKS) $(HANDOFF_SOURCES)
	$(call handoff_collect,views rebuilt by make handoff)

# Collects and checks what the release folder holds, without rebuilding
handoff-collect: $(RELEASE_LINKS)
	$(call handoff_collect,collected by make handoff-collect and not rebuilt)

# ----------------------------------------------------------------------------
# Merged GDS
# ----------------------------------------------------------------------------

check-handoff-gds: $(RELEASE_DIR)/jrx_top/results/6_final.gds $(RELEASE_DIR)/jrx_link/results/6_final.gds \
        $(RELEASE_DIR)/jrx_top/results/6_final.manifest $(RELEASE_DIR)/jrx_link/results/6_final.manifest
	@$(PYTHON_EXE) scripts/handoff_gds.py \
	    --top jrx_top $(RELEASE_DIR)/jrx_top/results/6_final.gds $(RELEASE_DIR)/jrx_top/results/6_final.manifest \
	    --partition jrx_link $(RELEASE_DIR)/jrx_link/results/6_final.gds $(RELEASE_DIR)/jrx_link/results/6_final.manifest

# Must fail: the partition cell of the merged GDS has lost its shapes
check-handoff-gds-fault: $(RELEASE_DIR)/jrx_top/results/6_final.gds $(RELEASE_DIR)/jrx_link/results/6_final.gds \
        $(RELEASE_DIR)/jrx_top/results/6_final.manifest $(RELEASE_DIR)/jrx_link/results/6_final.manifest
	@mkdir -p $(ABSTRACT_DIR)/fault
	@$(PYTHON_EXE) -c 'import pya, sys; layout = pya.Layout(); layout.read(sys.argv[1]); \
	    layout.cell("jrx_link").clear_shapes(); layout.write(sys.argv[2])' \
	    $(RELEASE_DIR)/jrx_top/results/6_final.gds $(ABSTRACT_DIR)/fault/jrx_top_hollow.gds
	@$(PYTHON_EXE) scripts/handoff_gds.py \
	    --top jrx_top $(ABSTRACT_DIR)/fault/jrx_top_hollow.gds $(RELEASE_DIR)/jrx_top/results/6_final.manifest \
	    --partition jrx_link $(RELEASE_DIR)/jrx_link/results/6_final.gds $(RELEASE_DIR)/jrx_link/results/6_final.manifest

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
	@echo "abstracts $(HANDOFF_RELEASE): $(notdir $(1))"
	@ABSTRACT_FIGURES=$(1) ABSTRACT_CORNER=$(2) $(3) \
	    sta -threads 1 -no_init -no_splash -exit scripts/handoff_abstract_timing.tcl \
	    > $(basename $(1)).log 2>&1 \
	    || { rm -f $(1); tail -20 $(basename $(1)).log; echo "abstracts $(HANDOFF_RELEASE): $(notdir $(1)) failed"; exit 1; }
endef

$(ABSTRACT_DIR)/flat_%.txt: $(HANDOFF_WORK)/jrx_top/jrx_top.v $(HANDOFF_WORK)/jrx_link/jrx_link.v \
        $(RELEASE_DIR)/parasitics/jrx_top/%.spef $(RELEASE_DIR)/parasitics/jrx_link/%.spef $(ABSTRACT_TIMING)
	$(call abstract_session,$@,$*,ABSTRACT_SIDE=flat \
	    ABSTRACT_TOP_NETLIST=$(HANDOFF_WORK)/jrx_top/jrx_top.v ABSTRACT_LINK_NETLIST=$(HANDOFF_WORK)/jrx_link/jrx_link.v \
	    ABSTRACT_TOP_SPEF=$(RELEASE_DIR)/parasitics/jrx_top/$*.spef ABSTRACT_LINK_SPEF=$(RELEASE_DIR)/parasitics/jrx_link/$*.spef)

$(ABSTRACT_DIR)/view_%.txt: $(TOP_VIEW_DIR)/jrx_top_%.lib $(ABSTRACT_TIMING)
	$(call abstract_session,$@,$*,ABSTRACT_SIDE=view ABSTRACT_LIB=$(TOP_VIEW_DIR)/jrx_top_$*.lib)

# abstract_check LEF, FLAT FIGURES, VIEW FIGURES: every part is tried
# before the verdict
define abstract_check
	@status=0; \
	$(PYTHON_EXE) scripts/handoff_pins.py --lef $(1) --gds $(RELEASE_DIR)/jrx_top/results/6_final.gds \
	    --map $(PIN_MAP) --cell jrx_top || status=1; \
	for pair in $(join $(addsuffix =,$(2)),$(3)); do \
	    python3 scripts/handoff_abstract_compare.py --flat $${pair%%=*} --view $${pair#*=} \
	        --table $${pair#*=}.table || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-abstracts $(HANDOFF_RELEASE): FAIL"; exit 1; fi; \
	echo "check-abstracts $(HANDOFF_RELEASE): PASS"
endef

check-abstracts: $(TOP_VIEW_DIR)/jrx_top.lef $(RELEASE_DIR)/jrx_top/results/6_final.gds \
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
check-abstracts-fault: $(ABSTRACT_DIR)/fault/jrx_top_moved.lef $(RELEASE_DIR)/jrx_top/results/6_final.gds \
        $(ABSTRACT_DIR)/flat_slow.txt $(ABSTRACT_DIR)/fault/view_slow.txt
	$(call abstract_check,$(ABSTRACT_DIR)/fault/jrx_top_moved.lef,$(ABSTRACT_DIR)/flat_slow.txt,$(ABSTRACT_DIR)/fault/view_slow.txt)
