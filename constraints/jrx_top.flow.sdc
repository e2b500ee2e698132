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

# scan_en stays free here, unlike in the sign-off modes, so that repair
# sees the shift paths and their hold. It is static while a mode runs, so
# it is bounded to one core period at every register, whatever its clock,
# with no hold check. Its delay counts from the core_clk edge and not from
# the tree's mean arrival, which would charge the 5 ns insertion to a
# static input.
set_input_delay -clock core_clk -max 0.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
set_max_delay 7.272 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# test_mode is held low. Free, it would be timed through the clock
# multiplexers into every clock net. The shift paths run through the same
# trees past the multiplexers, so their hold is repaired all the same.
set_case_analysis 0 [get_ports test_mode]
