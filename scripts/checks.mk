# ============================================================================
# checks.mk  Netlist simulations of the clock switch and reset
# ============================================================================

TOP_NETLIST  ?= build/jrx_top/results/1_synth.v
LINK_NETLIST ?= build/jrx_link/results/1_synth.v
CHECK_DIR    ?= build/checks
CHECK_RTL    := $(sort $(wildcard rtl/*.sv))

# A quick netlist stands in for a flow netlist that does not exist yet
CHECK_TOP_NETLIST  := $(if $(wildcard $(TOP_NETLIST)),$(TOP_NETLIST),$(CHECK_DIR)/jrx_top_quick.v)
CHECK_LINK_NETLIST := $(if $(wildcard $(LINK_NETLIST)),$(LINK_NETLIST),$(CHECK_DIR)/jrx_link_quick.v)

.PHONY: check-clock-switch check-clock-switch-fault check-reset-x check-reset-x-fault

$(CHECK_DIR)/%_quick.v: $(CHECK_RTL) scripts/synth_check_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	@echo "$*: quick synthesis for the netlist checks"
	@CHECK_DESIGN=$* CHECK_OUTPUT=$@ RTL_FILES="$(CHECK_RTL)" TMPDIR=/tmp \
	    yosys -q -l $(CHECK_DIR)/synth_$*.log -c scripts/synth_check_netlist.tcl \
	    || { tail -20 $(CHECK_DIR)/synth_$*.log; rm -f $@; echo "$*: quick synthesis failed"; exit 1; }

check-clock-switch: $(CHECK_TOP_NETLIST)
	@CHECK_DIR=$(CHECK_DIR) bash scripts/check_clock_switch.sh $(CHECK_TOP_NETLIST)

# Must fail: the switch flops are moved to the wrong clock edge
check-clock-switch-fault: $(CHECK_TOP_NETLIST)
	@CHECK_DIR=$(CHECK_DIR) bash scripts/check_clock_switch.sh --fault $(CHECK_TOP_NETLIST)

check-reset-x: $(CHECK_TOP_NETLIST) $(CHECK_LINK_NETLIST)
	@CHECK_DIR=$(CHECK_DIR) bash scripts/check_reset_x.sh $(CHECK_TOP_NETLIST) $(CHECK_LINK_NETLIST)

# Must fail: one output flop of the AXI slave loses its reset
check-reset-x-fault: $(CHECK_TOP_NETLIST) $(CHECK_LINK_NETLIST)
	@CHECK_DIR=$(CHECK_DIR) bash scripts/check_reset_x.sh --fault $(CHECK_TOP_NETLIST) $(CHECK_LINK_NETLIST)

# ----------------------------------------------------------------------------
# Bench tests against planted RTL faults (outside make signoff)
# ----------------------------------------------------------------------------

.PHONY: check-fault-tests check-fault-tests-fault

check-fault-tests:
	@python3 tests/check_fault_tests.py --jobs 4 --work build/fault_tests

# Must fail: each fault line is planted unchanged, so every faulted run passes
check-fault-tests-fault:
	@python3 tests/check_fault_tests.py --jobs 4 --inert --work build/fault_tests_inert
