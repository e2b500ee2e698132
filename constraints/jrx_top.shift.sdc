# ============================================================================
# jrx_top.shift.sdc  Top level constraints, scan shift
# ============================================================================

# scan_clk reaches every domain through its test multiplexer. The device
# clocks still run the glitch-free multiplexer's synchronizers, which
# test_mode holds in reset, so neither is the source of core_clk here.
set mode         shift
set other_clocks {dev_clk_a dev_clk_b}
set lane_period  40.0
set core_period  40.0
set aclk_period  40.0
source constraints/jrx_top.common.sdc

# Shift: test clocks and bypasses on, scan enable asserted
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
