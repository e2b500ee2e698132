# ============================================================================
# eco.mk  ECO 1, lane polarity inversion, on the routed release
# ============================================================================

ECO_NAME     := lane_polarity
ECO_DIR      := eco/$(ECO_NAME)
ECO_SRC      := $(BUILD_DIR)/$(ECO_NAME)/src
ECO_LINK     := jrx_link_$(ECO_NAME)
ECO_TOP      := jrx_top_$(ECO_NAME)
ECO_LINK_DIR := $(BUILD_DIR)/$(ECO_LINK)
ECO_TOP_DIR  := $(BUILD_DIR)/$(ECO_TOP)
ECO_LINK_RESULTS := $(ECO_LINK_DIR)/results
ECO_LINK_STAMPS  := $(ECO_LINK_DIR)/stamps
ECO_LINK_VIEWS   := $(ECO_LINK_DIR)/views

ECO_PATCHES  := $(wildcard $(ECO_DIR)/*.patch)
ECO_SCRIPT   := flow/jrx_link/eco_$(ECO_NAME).tcl
ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-sources eco-link-synth eco-link eco-link-views eco-top eco-link-final-timing eco-picture check-eco-top-frozen check-eco-top-frozen-fault

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# rtl/, tb/ and tests/ are copied as released and the ECO's patches are
# applied to the copy, so that the release itself still builds from rtl/.

eco-sources: $(ECO_SRC)/patched.sum

$(ECO_SRC)/patched.sum: $(RTL_FILES) $(wildcard tb/*) $(wildcard tests/*.sv tests/*.v) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(filter-out FORCE,$^)) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	    echo "$(ECO_NAME): patched sources"; \
	    rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests && cp -r rtl tb tests $(ECO_SRC)/ && \
	    for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || { rm -f $@.new; exit 1; }; done && \
	    mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis of the patched partition
# ----------------------------------------------------------------------------
# The netlist is the reference of the equivalence check and names the new
# flip-flops. The routed database is patched at the cut, not rebuilt.

eco-link-synth: $(ECO_LINK_RESULTS)/1_synth.v

$(ECO_LINK_STAMPS)/1_synth.sum: $(ECO_SRC)/patched.sum flow/lib/synth.tcl $(LINK_CONFIG) FORCE
	$(stage_checksum)
$(ECO_LINK_RESULTS)/1_synth.v: $(ECO_LINK_STAMPS)/1_synth.sum
	@mkdir -p $(ECO_LINK_DIR)/logs
	@echo "$(ECO_LINK): synthesis"
	@BLOCK=jrx_link STAGE_DIR=$(ECO_LINK_DIR) RTL_FILES="$(ECO_RTL)" CONFIG_OVERRIDE="$(CONFIG_OVERRIDE)" TMPDIR=/tmp \
	    yosys -q -l $(ECO_LINK_DIR)/logs/synth.log -c flow/lib/synth.tcl \
	    || { tail -40 $(ECO_LINK_DIR)/logs/synth.log; echo "$(ECO_LINK): synthesis failed"; exit 1; }

# ----------------------------------------------------------------------------
# Patch, placement and incremental routing of the partition
# ----------------------------------------------------------------------------

# eco_stage STAGE, SCRIPT, more environment
define eco_stage
	@mkdir -p $(ECO_LINK_DIR)/logs
	@echo "$(ECO_LINK): $(1)"
	@start=$$(date +%s); \
	BLOCK=jrx_link STAGE_DIR=$(ECO_LINK_DIR) NUM_CORES=$(NUM_CORES) CONFIG_OVERRIDE="$(CONFIG_OVERRIDE) $(ECO_SCRIPT)" $(3) \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(2) \
	    > $(ECO_LINK_DIR)/logs/$(1).log 2>&1 \
	    || { tail -40 $(ECO_LINK_DIR)/logs/$(1).log; echo "$(ECO_LINK): $(1) failed"; exit 1; }; \
	echo "$(ECO_LINK): $(1) done in $$(( $$(date +%s) - start )) s"
endef

eco-link: $(ECO_LINK_RESULTS)/6_final.odb $(ECO_LINK_RESULTS)/6_final.gds

# The released routed database is the start, copied under its own name
$(ECO_LINK_RESULTS)/5_3_released.odb: $(LINK_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_LINK_STAMPS)/5_3_patch.sum: $(ECO_LINK_RESULTS)/5_3_released.odb $(ECO_LINK_RESULTS)/1_synth.v $(ECO_SCRIPT) \
        flow/lib/eco.tcl flow/jrx_link/eco.tcl scripts/flat_extract.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) \
        $(LINK_DIR)/reports/scan_chains.txt FORCE
	$(stage_checksum)
$(ECO_LINK_RESULTS)/5_3_patch.odb: $(ECO_LINK_STAMPS)/5_3_patch.sum
	$(call eco_stage,patch,flow/lib/eco.tcl,FROM_STAGE=5_3_released TO_STAGE=5_3_patch \
	    ECO_CHAINS=$(LINK_DIR)/reports/scan_chains.txt)

# Repair cells take ECO names, and the final database is written without
# the flow library's fill step, whose fill the patch stage has made
$(ECO_LINK_STAMPS)/6_final.sum: $(ECO_LINK_RESULTS)/5_3_patch.odb flow/jrx_link/eco_$(ECO_NAME)_final.tcl $(FLOW_LIB) $(LINK_CONFIG) FORCE
	$(stage_checksum)
$(ECO_LINK_RESULTS)/6_final.odb: $(ECO_LINK_STAMPS)/6_final.sum
	$(call eco_stage,final,flow/jrx_link/eco_$(ECO_NAME)_final.tcl)

$(ECO_LINK_RESULTS)/6_final.gds: $(ECO_LINK_RESULTS)/6_final.odb flow/lib/stream.py
	@echo "$(ECO_LINK): stream"
	@klayout -zz -rd top=jrx_link \
	    -rd def_file=$(ECO_LINK_RESULTS)/6_final.def -rd manifest_file=$(ECO_LINK_RESULTS)/6_final.manifest \
	    -rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd out_file=$@ -r flow/lib/stream.py > $(ECO_LINK_DIR)/logs/stream.log 2>&1 \
	    || { tail -20 $(ECO_LINK_DIR)/logs/stream.log; echo "$(ECO_LINK): stream failed"; exit 1; }
	@tail -1 $(ECO_LINK_DIR)/logs/stream.log

# Views of the patched partition, one corner per session
eco-link-views: $(ECO_LINK_VIEWS)/jrx_link.lef $(foreach corner,slow typ fast,$(ECO_LINK_VIEWS)/jrx_link_$(corner).lib)

$(ECO_LINK_STAMPS)/views.sum: $(ECO_LINK_RESULTS)/6_final.odb flow/lib/abstract.tcl $(FLOW_LIB) $(LINK_CONFIG) $(LINK_SDC) FORCE
	$(stage_checksum)
$(ECO_LINK_VIEWS)/jrx_link.lef $(ECO_LINK_VIEWS)/jrx_link_slow.lib &: $(ECO_LINK_STAMPS)/views.sum
	$(call eco_stage,views_slow,flow/lib/abstract.tcl,CORNER=slow ABSTRACT_STAGE=6_final)
$(ECO_LINK_VIEWS)/jrx_link_typ.lib: $(ECO_LINK_STAMPS)/views.sum
	$(call eco_stage,views_typ,flow/lib/abstract.tcl,CORNER=typ ABSTRACT_STAGE=6_final)
$(ECO_LINK_VIEWS)/jrx_link_fast.lib: $(ECO_LINK_STAMPS)/views.sum
	$(call eco_stage,views_fast,flow/lib/abstract.tcl,CORNER=fast ABSTRACT_STAGE=6_final)

# Final timing of the patched partition, one session per mode and corner
eco-link-final-timing: $(foreach mode,$(FLOW_MODES),$(foreach corner,$(FINAL_CORNERS),$(FLOW_RECORD_DIR)/$(ECO_LINK)_6_final_$(mode)_$(corner).txt))
	@cat $^

$(FLOW_RECORD_DIR)/$(ECO_LINK)_6_final_%.txt: $(ECO_LINK_RESULTS)/6_final.odb flow/lib/timing.tcl $(LINK_MODE_SDC) constraints/jrx_link.common.sdc
	@mkdir -p $(FLOW_RECORD_DIR)
	$(call eco_stage,timing_final_$*,flow/lib/timing.tcl,MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CORNER=$(lastword $(subst _, ,$*)) TIMING_STAGE=6_final RECORD_DIR=$(FLOW_RECORD_DIR))

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top's routed database stays as released. Only its GDS is streamed
# again, with the patched partition's layout merged in.

eco-top: $(ECO_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.odb

# The ECO's top database is a copy of the released one
$(ECO_TOP_DIR)/6_final.odb: $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_DIR)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(ECO_LINK_RESULTS)/6_final.gds flow/lib/stream.py
	@mkdir -p $(ECO_TOP_DIR)/logs
	@echo "$(ECO_TOP): stream"
	@{ cat $(TOP_RESULTS)/6_final.manifest; echo "gds $(ECO_LINK_RESULTS)/6_final.gds"; } > $(ECO_TOP_DIR)/6_final_stream.manifest
	@klayout -zz -rd design=jrx_top -rd top=jrx_top \
	    -rd def_file=$(TOP_RESULTS)/6_final.def -rd manifest_file=$(ECO_TOP_DIR)/6_final_stream.manifest \
	    -rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd out_file=$@ -r flow/lib/stream.py > $(ECO_TOP_DIR)/logs/stream.log 2>&1 \
	    || { tail -20 $(ECO_TOP_DIR)/logs/stream.log; echo "$(ECO_TOP): stream failed"; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/logs/stream.log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The patched partition in grey with the ECO's cells in red (runs/)

eco-picture: $(ECO_LINK_DIR)/jrx_link_eco.png

$(ECO_LINK_DIR)/jrx_link_eco.png: $(ECO_LINK_RESULTS)/6_final.gds flow/jrx_link/eco_picture.py
	@klayout -zz -rd gds_file=$< -rd def_file=$(ECO_LINK_RESULTS)/6_final.def \
	    -rd lef_file=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef -rd lyp_file=$(PLATFORM_DIR)/sg13g2.lyp \
	    -rd out_file=$@ -r flow/jrx_link/eco_picture.py

# ----------------------------------------------------------------------------
# The top kept as released
# ----------------------------------------------------------------------------
# Sign-off's frozen check holds the ECO top's database to the released top's
# DEF. This check also holds it to the released database byte for byte

# eco_same RELEASED, ECO
define eco_same
	@released=$$(sha256sum < $(1) | cut -d' ' -f1); eco=$$(sha256sum < $(2) | cut -d' ' -f1); \
	if [ "$$released" = "$$eco" ]; then \
	    echo "check-eco-top-frozen: PASS, $(2) is $(1) byte for byte (sha256 $$eco)"; \
	else \
	    echo "check-eco-top-frozen: FAIL, $(2) (sha256 $$eco) differs from $(1) ($$released)"; exit 1; \
	fi
endef

check-eco-top-frozen: $(TOP_RESULTS)/6_final.odb $(ECO_TOP_DIR)/6_final.odb
	$(call eco_same,$(TOP_RESULTS)/6_final.odb,$(ECO_TOP_DIR)/6_final.odb)

# Must fail: the ECO top's database with its last byte changed
check-eco-top-frozen-fault: $(TOP_RESULTS)/6_final.odb $(ECO_TOP_DIR)/6_final.odb
	@mkdir -p $(ECO_TOP_DIR)/fault
	@python3 -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[-1] ^= 1; open(sys.argv[2], "wb").write(data)' \
	    $(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/fault/6_final.odb
	$(call eco_same,$(TOP_RESULTS)/6_final.odb,$(ECO_TOP_DIR)/fault/6_final.odb)
