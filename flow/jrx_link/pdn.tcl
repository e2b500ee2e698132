# ============================================================================
# pdn.tcl  Link partition power grid
# ============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]

load_stage 2_1_floorplan

# Supply pins of cells and SRAMs
foreach {net patterns} $supply_pins {
    set type [expr {$net eq "VDD" ? "-power" : "-ground"}]
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern $type
    }
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the TopMetal1 straps, which are the partition's supply pins.
# TopMetal2 is left to the top.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer $grid_rail_layer -width 0.44 -followpins
add_pdn_stripe -grid core -layer $grid_top_layer -width $grid_top_width \
    -pitch $grid_top_pitch -offset $grid_top_offset
add_pdn_connect -grid core -layers [list $grid_rail_layer $grid_top_layer]

# SRAM supplies run upright on Metal4 every 17.7 um across each macro.
# Metal5 straps across the macro cross them all and reach the TopMetal1
# straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer $grid_macro_layer -width $grid_macro_width \
    -pitch $grid_macro_pitch -offset $grid_macro_offset
add_pdn_connect -grid sram -layers [list Metal4 $grid_macro_layer]
add_pdn_connect -grid sram -layers [list $grid_macro_layer $grid_top_layer]

pdngen

# Supply checks
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

save_stage 2_4_floorplan_pdn
