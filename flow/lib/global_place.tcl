# ============================================================================
# global_place.tcl  Global placement with the floorplan checks
# ============================================================================

source [file join [file dirname [info script]] flow.tcl]

load_stage 2_4_floorplan_pdn
read_checked_sdc $flow_sdc
set_estimate_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set options [list -density $place_density -pad_left $place_pad_left -pad_right $place_pad_right]
if {$place_timing_driven} { lappend options -timing_driven }
if {$place_routability_driven} { lappend options -routability_driven }
global_placement {*}$options

# Timing-driven placement keeps the buffers of its own repair
global_connect
check_macros $macro_halo
check_supplies
check_constrained

set summary [cell_area_summary]
report_utilization $summary

# Outline that this placed area asks for at the target utilization, with
# the core height kept, for the next derivation of the floorplan
if {[info exists target_util]} {
    set core [[block] getCoreArea]
    set core_height [to_um [$core dy]]
    set needed [expr {([dict get $summary cell_area] + [dict get $summary macro_area]) / ($target_util / 100.0)}]
    set handle [open [file join $stage_dir outline_note.txt] w]
    puts $handle [format "placed cells        %10.0f um2 (scan flops, no tree or repair)" [dict get $summary cell_area]]
    puts $handle [format "macros              %10.0f um2" [dict get $summary macro_area]]
    puts $handle [format "core at %.0f%%         %10.0f um2" $target_util $needed]
    puts $handle [format "core height         %10.2f um" $core_height]
    puts $handle [format "core width          %10.2f um" [expr {$needed / $core_height}]]
    puts $handle [format "die width           %10.2f um (core margin %.1f um each side)" \
        [expr {$needed / $core_height + 2 * $core_margin}] $core_margin]
    puts $handle [format "utilization now     %10.1f %%" [dict get $summary utilization]]
    close $handle
}

save_stage 3_3_place_gp
