# ============================================================================
# jrx_top.flow.sdc  Top level constraints for placement and repair
# ============================================================================

set mode         flow
set device_clock dev_clk_a
set other_clocks dev_clk_b
set lane_period  14.545
set core_period  7.272
set aclk_period  14.545
source constraints/jrx_top.common.sdc

# scan_en and test_mode stay free here, unlike in the sign-off modes, so
# that repair sees the shift paths and their hold. Both are static while
# a mode runs, so they are referred to core_clk and bounded to one core
# period at every register, whatever its clock, with no hold check.
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_en test_mode}]
set_max_delay 7.272 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
