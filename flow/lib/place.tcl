# ============================================================================
# place.tcl  Legalization and placement repair
# ============================================================================

source [file join [file dirname [info script]] flow.tcl]

load_stage 3_3_place_gp
read_checked_sdc $flow_sdc
set_estimate_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Scan chains, stitched by location on the globally placed cells
set stitch_script [file join flow lib scan_stitch.tcl]
if {[file exists $stitch_script]} {
    source $stitch_script
    scan_stitch
    estimate_parasitics -placement
}

# A buffer at every signal port, so that the view's pin timing does not
# depend on the logic behind the pin
buffer_ports

# Slew, capacitance, fanout and long wires
repair_design -max_wire_length $repair_max_wire_length \
    -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation 5 [lindex [get_lib_pins */$tie] 0]
}

# Legalization and setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros $macro_halo
check_supplies

report_utilization [cell_area_summary]

save_stage 3_5_place_dp
