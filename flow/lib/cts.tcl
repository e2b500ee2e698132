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

# The placer puts each clock gate beside its enable logic, up to 435 um from
# its registers and across the SRAM column (run link-8). The gate's one
# output then needed a split buffer after the tree, which put a stage ahead
# of that gate's registers only and gave rx_clk_1 0.76 ns of skew. Each
# gate goes to the centre of its registers before the tree is built, so its
# subtree starts there and the long wire is part of the balanced tree.
set gate_master [lindex $synth_clock_gate 0]
set gate_output [lindex [split [lindex $synth_clock_gate 1] :] 2]
set core [[block] getCoreArea]
set gates_moved 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set net [[$inst findITerm $gate_output] getNet]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr count
        incr sum_x $x
        incr sum_y $y
    }
    if {$count == 0} continue
    set x [expr {min(max($sum_x / $count, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr gates_moved
}
puts "clock gates moved to their registers: $gates_moved"
set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -repair_clock_nets

# A gate whose registers sit around an SRAM is legalized beside it, and the
# builder puts the gate's first tree buffer amid the registers. The gate's
# weak output then drove the long wire between them (0.41 ns of slew at
# global route, run link-11). That buffer moves beside the gate, so the
# long wire hangs on the buffer.
set roots_moved 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} continue
    set loads [lmap iterm [[[$inst findITerm $gate_output] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMaster] ni [lmap name $cts_buffers {[ord::get_db] findMaster $name}]} continue
    [lindex $loads 0] setLocation {*}[$inst getLocation]
    incr roots_moved
}
puts "gate tree roots moved beside their gates: $roots_moved"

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
