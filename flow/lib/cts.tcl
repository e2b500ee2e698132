# ============================================================================
# cts.tcl  Clock trees of every clock, at the slow corner
# ============================================================================

source [file join [file dirname [info script]] flow.tcl]

# The tree builder runs with one corner loaded. With two, it takes its
# balancing loads from the second corner's Liberty and stops (CTS-0118).
load_stage 3_5_place_dp slow
read_checked_sdc $flow_sdc
set_estimate_rc {slow}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $flow_dont_use

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -repair_clock_nets
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
check_placement -verbose

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file [file join $report_dir cts_4_1_tree.txt]
report_clock_arrivals [file join $report_dir clock_arrivals_4_1_tree.txt]
report_slack_by_corner "after the tree"

global_connect
check_supplies
report_utilization [cell_area_summary]

save_stage 4_1_cts_tree
