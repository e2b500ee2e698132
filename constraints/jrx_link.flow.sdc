# ============================================================================
# jrx_link.flow.sdc  Link partition constraints for placement and repair
# ============================================================================

set core_period 7.272
set lane_period 14.545
source constraints/jrx_link.common.sdc

# scan_en stays free here, unlike in the sign-off modes, so that repair sees
# the shift paths and their hold. It is timed against every clock that it
# reaches, and a path launched on one clock's delay and captured by another
# exists only in this file, so those pairs are dropped.
set test_clocks {core_clk rx_clk_0 rx_clk_1}
foreach clock $test_clocks {
    set_input_delay {*}[at_mean_arrival $clock] -max [expr {0.4 * $core_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay [get_ports scan_en]
}
foreach launch $test_clocks {
    foreach capture $test_clocks {
        if {$launch eq $capture} continue
        set_false_path -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
    }
}

# test_mode is set before a test starts and held through it, and every
# sign-off mode fixes it by case analysis. It is held at 0 here, so that
# repair does not buffer the static select of the reset bypass and of the
# clock gates' test enables to a share of the core period. The shift paths
# that repair must see start at scan_en, which stays free.
set_case_analysis 0 [get_ports test_mode]
