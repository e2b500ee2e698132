# ============================================================================
# jrx_top.mode_b.sdc  Top level constraints, mode B
# ============================================================================

set mode         mode_b
set device_clock dev_clk_b
set other_clocks dev_clk_a
set lane_period  20.0
set core_period  10.0
set aclk_period  14.545
source constraints/jrx_top.common.sdc

# Functional mode: test clocks, bypasses and scan shift are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
