# ============================================================================
# global_route.tcl  Port diodes, global route and antenna repair
# ============================================================================

source [file join [file dirname [info script]] flow.tcl]

load_corners 4_1_cts $repair_corners
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_estimate_rc $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $flow_dont_use

# ----------------------------------------------------------------------------
# Diodes at the input pins
# ----------------------------------------------------------------------------
# The partition's abstract carries no antenna figures, so the top's router
# can't see the gates behind an input pin. A diode beside every input pin
# protects them whatever metal the top joins to the pin.

set diodes [place_port_diodes $antenna_cell]
puts "port diodes: $diodes"

# check_antennas leaves out the metal inside an SRAM that its LEF gives as
# ANTENNAMAXAREACAR (up to 82 on the address pins), so a long route to an
# address pin passes it and breaks the rule in the GDS (A_ADDR[6] of
# u_buffer_1 at 229). Every SRAM address pin gets a diode beside it.
set sram_diodes [place_pin_diodes $antenna_cell {A_ADDR* B_ADDR*}]
puts "SRAM address diodes: $sram_diodes"

set_placement_padding -global -left $place_pad_left -right $place_pad_right
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $report_dir congestion_5_1_grt.rpt] -verbose

estimate_parasitics -global_routing
report_slack_by_corner "at global route"

# Nets that cross the SRAM column take their routed detour only now, so
# slew, setup and hold are repaired again on the global routes. Setup gets
# a margin because the extracted wires read slower than these estimates.
global_route -start_incremental

# The tree builder places its buffers by straight distance, so a branch
# whose loads lie beyond an SRAM gets a long routed detour and a slow edge
# at its far pins. Such a clock net gets a second buffer amid its loads,
# and the detour then drives one pin.
set split 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set loads {}
    set worst 0.0
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend loads [get_full_name $pin]
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    if {$worst <= $clock_slew_limit || [llength $loads] == 0} continue
    set location [list [to_um [expr {$x / [llength $loads]}]] [to_um [expr {$y / [llength $loads]}]]]
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $cts_root_buffer -location $location \
        -buffer_name clock_split_$split -net_name clock_split_net_$split
    puts [format "clock net %s split at %.1f %.1f, slew %.3f ns" [$net getName] {*}$location $worst]
    incr split
}
puts "clock nets split: $split"

repair_design -max_wire_length $repair_max_wire_length \
    -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0.0 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_5_1_grt_repair.rpt]
estimate_parasitics -global_routing
report_slack_by_corner "after repair at global route"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file [file join $report_dir antenna_5_1_grt.txt]

global_connect
check_supplies
report_utilization [cell_area_summary]

save_stage 5_1_grt
