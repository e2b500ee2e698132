# ============================================================================
# resync.mk  Resynchronization count on the gate netlists
# ============================================================================

# RESYNC_STAGE=1_synth runs the synthesized netlists instead
RESYNC_DIR          ?= build/resync
RESYNC_STAGE        ?= 6_final
RESYNC_TOP_NETLIST  ?= build/jrx_top/results/$(RESYNC_STAGE).v
RESYNC_LINK_NETLIST ?= build/jrx_link/results/$(RESYNC_STAGE).v

.PHONY: check-resync check-resync-fault

check-resync:
	@RESYNC_DIR=$(RESYNC_DIR) bash scripts/check_resync.sh $(RESYNC_TOP_NETLIST) $(RESYNC_LINK_NETLIST)

# Must fail: lane 0 of the partition reads its elastic buffer one address ahead
check-resync-fault:
	@RESYNC_DIR=$(RESYNC_DIR) bash scripts/check_resync.sh --fault $(RESYNC_TOP_NETLIST) $(RESYNC_LINK_NETLIST)
