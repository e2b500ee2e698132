# ============================================================================
# jrx_link.flow.sdc  Link partition constraints for placement and repair
# ============================================================================

set core_period 7.272
set lane_period 14.545
source constraints/jrx_link.common.sdc

# scan_en and test_mode stay free here, unlike in the sign-off modes, so
# that repair sees the shift paths and their hold. Both are timed against
# every clock that they reach.
foreach clock {core_clk rx_clk_0 rx_clk_1} {
    set_input_delay {*}[at_mean_arrival $clock] -max [expr {0.4 * $core_period}] -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports {scan_en test_mode}]
}
