# ============================================================================
# cts_repair.tcl  Top level repair on the built trees, one corner
# ============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] corner.tcl]

# The top has generated clocks (core_clk behind the glitch-free multiplexer
# and the forwarded out_clk_N), whose latency a two-corner session mixes.
# Each corner is therefore repaired in a session of its own: setup, slew and
# hold at the slow corner first, then hold at the fast corner.
set corner $::env(CORNER)
set from   $::env(FROM_STAGE)
set to     $::env(TO_STAGE)

load_stage $from $corner
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_estimate_rc [list $corner]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $flow_dont_use
estimate_parasitics -placement
report_slack_by_corner "before repair at the $corner corner"

if {$corner eq "slow"} {
    # test_mode reaches 70 pins across the die straight from its port, which
    # placement left without a port buffer. A buffer is put at the port, and
    # the case analysis that holds test_mode low, which hides the net's slew
    # from repair, is lifted while the nets are repaired.
    set port [[block] findBTerm test_mode]
    set port_net [$port getNet]
    if {[llength [$port_net getITerms]] > 1} {
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_4] test_mode_port_buffer]
        set buffered [odb::dbNet_create [block] test_mode_buffered]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $buffered
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $buffered
        set box [$port getBBox]
        $buffer setLocation [expr {max([$box xMin], [[[block] getCoreArea] xMin])}] [$box yMin]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
    }
    unset_case_analysis [get_ports test_mode]
    repair_design -max_wire_length $repair_max_wire_length \
        -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0.0 -verbose
# No padding once the tree exists (see cts.tcl)
set_placement_padding -global -left 0 -right 0
hold_corner_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack_by_corner "after repair at the $corner corner"
report_clock_arrivals [file join $report_dir clock_arrivals_${to}_$corner.txt]

global_connect
check_supplies
report_utilization [cell_area_summary]

save_stage $to
