# ============================================================================
# jrx_top.mode_a.sdc  Top level constraints, mode A
# ============================================================================

set mode         mode_a
set device_clock dev_clk_a
set other_clocks dev_clk_b
set lane_period  14.545
set core_period  7.272
set aclk_period  14.545
source constraints/jrx_top.common.sdc

# Functional mode: test clocks, bypasses and scan shift are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
