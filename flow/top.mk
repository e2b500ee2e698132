# ============================================================================
# top.mk  Top level clock trees, routing, GDS and final timing
# ============================================================================

.PHONY: top-cts top-route top-eco top-final top-final-timing top-picture

TOP_FLOW := flow/jrx_top

top-cts:   $(TOP_RESULTS)/4_1_cts.odb
top-route: $(TOP_RESULTS)/5_2_route.odb
top-eco:   $(TOP_RESULTS)/5_3_eco.odb
top-final: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
# The trees are built at the slow corner. Repair then runs one corner per
# session (slow, then fast), because the top's generated clocks mix the
# corners' latencies in a session that holds both.

$(TOP_STAMPS)/4_1_cts_tree.sum: $(TOP_RESULTS)/3_5_place_dp.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/corner.tcl $(FLOW_LIB) $(TOP_CONFIG) $(TOP_SDC) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/4_1_cts_tree.odb: $(TOP_STAMPS)/4_1_cts_tree.sum
	$(call openroad_stage,jrx_top,cts_tree,$(TOP_FLOW)/cts.tcl)

$(TOP_STAMPS)/4_1_cts_slow.sum: $(TOP_RESULTS)/4_1_cts_tree.odb $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/corner.tcl $(FLOW_LIB) $(TOP_CONFIG) $(TOP_SDC) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/4_1_cts_slow.odb: $(TOP_STAMPS)/4_1_cts_slow.sum
	$(call openroad_stage,jrx_top,cts_repair_slow,$(TOP_FLOW)/cts_repair.tcl,CORNER=slow FROM_STAGE=4_1_cts_tree TO_STAGE=4_1_cts_slow)

$(TOP_STAMPS)/4_1_cts.sum: $(TOP_RESULTS)/4_1_cts_slow.odb $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/corner.tcl $(FLOW_LIB) $(TOP_CONFIG) $(TOP_SDC) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/4_1_cts.odb: $(TOP_STAMPS)/4_1_cts.sum
	$(call openroad_stage,jrx_top,cts_repair_fast,$(TOP_FLOW)/cts_repair.tcl,CORNER=fast FROM_STAGE=4_1_cts_slow TO_STAGE=4_1_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/5_1_grt.sum: $(TOP_RESULTS)/4_1_cts.odb $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/corner.tcl $(FLOW_LIB) $(TOP_CONFIG) $(TOP_SDC) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/5_1_grt.sum
	$(call openroad_stage,jrx_top,grt,$(TOP_FLOW)/global_route.tcl)

$(TOP_STAMPS)/5_2_route.sum: $(TOP_RESULTS)/5_1_grt.odb flow/lib/detail_route.tcl $(FLOW_LIB) $(TOP_CONFIG) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/5_2_route.odb: $(TOP_STAMPS)/5_2_route.sum
	$(call openroad_stage,jrx_top,route,flow/lib/detail_route.tcl)

# Repair on the extracted wires, rerouted in place, one corner per session
# as for the trees: slew, setup and hold at the slow corner, hold at the
# fast corner, then hold at the slow corner again
$(TOP_STAMPS)/5_3_eco_slow.sum: $(TOP_RESULTS)/5_2_route.odb flow/lib/eco.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/corner.tcl scripts/flat_extract.tcl $(FLOW_LIB) $(TOP_CONFIG) $(TOP_SDC) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/5_3_eco_slow.odb: $(TOP_STAMPS)/5_3_eco_slow.sum
	$(call openroad_stage,jrx_top,eco_slow,flow/lib/eco.tcl,CORNER=slow FROM_STAGE=5_2_route TO_STAGE=5_3_eco_slow)

$(TOP_STAMPS)/5_3_eco_fast.sum: $(TOP_RESULTS)/5_3_eco_slow.odb flow/lib/eco.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/corner.tcl scripts/flat_extract.tcl $(FLOW_LIB) $(TOP_CONFIG) $(TOP_SDC) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/5_3_eco_fast.odb: $(TOP_STAMPS)/5_3_eco_fast.sum
	$(call openroad_stage,jrx_top,eco_fast,flow/lib/eco.tcl,CORNER=fast FROM_STAGE=5_3_eco_slow TO_STAGE=5_3_eco_fast)

$(TOP_STAMPS)/5_3_eco.sum: $(TOP_RESULTS)/5_3_eco_fast.odb flow/lib/eco.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/corner.tcl scripts/flat_extract.tcl $(FLOW_LIB) $(TOP_CONFIG) $(TOP_SDC) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/5_3_eco.odb: $(TOP_STAMPS)/5_3_eco.sum
	$(call openroad_stage,jrx_top,eco_hold,flow/lib/eco.tcl,CORNER=slow FROM_STAGE=5_3_eco_fast TO_STAGE=5_3_eco)

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/6_final.sum: $(TOP_RESULTS)/5_3_eco.odb flow/lib/final.tcl $(FLOW_LIB) $(TOP_CONFIG) FORCE
	$(stage_checksum)
$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/6_final.sum
	$(call openroad_stage,jrx_top,final,flow/lib/final.tcl)

# The partition's own GDS is merged with the kit's cells, so the top's
# manifest gets it as one more layout
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(LINK_RESULTS)/6_final.gds flow/lib/stream.py
	@echo "jrx_top: stream"
	@{ cat $(TOP_RESULTS)/6_final.manifest; echo "gds $(LINK_RESULTS)/6_final.gds"; } > $(TOP_RESULTS)/6_final_stream.manifest
	@klayout -zz -rd design=jrx_top -rd top=jrx_top \
	    -rd def_file=$(TOP_RESULTS)/6_final.def -rd manifest_file=$(TOP_RESULTS)/6_final_stream.manifest \
	    -rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd out_file=$@ -r flow/lib/stream.py > $(TOP_DIR)/logs/stream.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/stream.log; echo "jrx_top: stream failed"; exit 1; }
	@tail -1 $(TOP_DIR)/logs/stream.log

# ----------------------------------------------------------------------------
# Final timing
# ----------------------------------------------------------------------------
# One session for each mode and corner, on extracted wires. The sessions
# share the stage's parasitics folder, so they run one after another.

TOP_FINAL_RECORDS := $(foreach mode,$(FLOW_MODES),$(foreach corner,$(FINAL_CORNERS),$(FLOW_RECORD_DIR)/jrx_top_6_final_$(mode)_$(corner).txt))

top-final-timing: $(TOP_FINAL_RECORDS)
	@cat $^

.NOTPARALLEL: top-final-timing
$(FLOW_RECORD_DIR)/jrx_top_6_final_%.txt: $(TOP_RESULTS)/6_final.odb flow/lib/timing.tcl $(TOP_MODE_SDC) constraints/jrx_top.common.sdc
	@mkdir -p $(FLOW_RECORD_DIR)
	$(call openroad_stage,jrx_top,timing_final_$*,flow/lib/timing.tcl,MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CORNER=$(lastword $(subst _, ,$*)) TIMING_STAGE=6_final RECORD_DIR=$(FLOW_RECORD_DIR))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

top-picture: $(TOP_DIR)/jrx_top.png

$(TOP_DIR)/jrx_top.png: $(TOP_RESULTS)/6_final.gds $(TOP_FLOW)/picture.py
	@klayout -zz -rd gds_file=$< -rd lyp_file=$(PLATFORM_DIR)/sg13g2.lyp -rd out_file=$@ -r $(TOP_FLOW)/picture.py
