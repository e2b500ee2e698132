# ============================================================================
# pdn.tcl  Top level power grid
# ============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]

load_stage 2_1_floorplan

foreach {net patterns} $supply_pins {
    set type [expr {$net eq "VDD" ? "-power" : "-ground"}]
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern $type
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, TopMetal1 straps where the top has rows, and TopMetal2 straps
# across the whole die, fed at their east and west ends by the chip's ring
define_pdn_grid -name core -voltage_domains CORE -pins $grid_power_layer
add_pdn_stripe -grid core -layer $grid_rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core -layer $grid_top_layer -width $grid_top_width \
    -pitch $grid_top_pitch -offset $grid_top_offset
add_pdn_stripe -grid core -layer $grid_power_layer -width $grid_power_width \
    -pitch $grid_power_pitch -offset $grid_power_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list $grid_rail_layer $grid_top_layer]
add_pdn_connect -grid core -layers [list $grid_top_layer $grid_power_layer]

# The partitions' TopMetal1 supply pins join the TopMetal2 straps above them
define_pdn_grid -name partition -macro -cells $hard_blocks -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partition -layers [list $grid_top_layer $grid_power_layer]

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

save_stage 2_4_floorplan_pdn
