# ============================================================================
# detail_route.tcl  Detailed route and antenna repair on the wires
# ============================================================================

source [file join [file dirname [info script]] flow.tcl]

load_stage 5_1_grt slow
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Magic's extraction for LVS merges cuts 0.22 um apart (the kit's minimum)
# into one contact, so two nets whose cuts meet at that spacing read as
# shorted (link-so-7). The router keeps them 10 nm further apart, and the
# database keeps the kit's rule.
set_cut_spacing 0.22 0.23

set route_options [list -output_drc [file join $report_dir route_drc_5_2.rpt] \
    -output_maze [file join $report_dir route_maze_5_2.log] -verbose 1]
detailed_route {*}$route_options

# Each antenna round reroutes the nets that got a diode. The rounds judge
# the wires against the lower target, the record against the kit's rule.
set round 0
set_antenna_target 200 $antenna_route_ratio
while {[check_antennas -report_file [file join $report_dir antenna_5_2_round$round.txt]] > 0
       && $round < $antenna_iterations} {
    incr round
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_options
}
set near [check_antennas -report_file [file join $report_dir antenna_5_2_target.txt]]
set_antenna_target $antenna_route_ratio 200
set_cut_spacing 0.23 0.22
set violations [check_antennas -report_file [file join $report_dir antenna_5_2.txt]]
puts "antenna violations after $round repair rounds: $violations, above $antenna_route_ratio: $near"

global_connect
check_supplies
report_utilization [cell_area_summary]

save_stage 5_2_route
