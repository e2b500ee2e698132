# ============================================================================
# cts_repair.tcl  Setup and hold repair on the built trees
# ============================================================================

source [file join [file dirname [info script]] flow.tcl]

load_corners 4_1_cts_tree $repair_corners
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_estimate_rc $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $flow_dont_use
estimate_parasitics -placement
report_slack_by_corner "before repair"

repair_design -max_wire_length $repair_max_wire_length \
    -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin -verbose
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack_by_corner "after repair"
report_clock_arrivals [file join $report_dir clock_arrivals_4_1_cts.txt]

global_connect
check_supplies
report_utilization [cell_area_summary]

save_stage 4_1_cts
