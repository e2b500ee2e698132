# ============================================================================
# flat_fault_setup.sdc  Fault input: core_clk made 2 ns shorter
# ============================================================================

# The setup uncertainty of core_clk grows by 2 ns, which times every
# core_clk path as a period 2 ns shorter would
set_clock_uncertainty -setup [expr {0.03 * [dict get $periods core_clk] + 2.0}] [get_clocks core_clk]
