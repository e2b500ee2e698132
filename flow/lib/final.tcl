# ============================================================================
# final.tcl  Fill cells and the final database
# ============================================================================

source [file join [file dirname [info script]] flow.tcl]

load_stage 5_3_eco slow

filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies
report_utilization [cell_area_summary]

save_stage 6_final
write_def [file join $result_dir 6_final.def]
write_verilog [file join $result_dir 6_final.v]

# Views and instance counts for the stream and its check
set handle [open [file join $result_dir 6_final.manifest] w]
set die [[block] getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [dbu]"
foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef] {
    puts $handle "lef $lef"
}
puts $handle "gds $platform_dir/gds/sg13g2_stdcell.gds"
foreach master $sram_masters {
    puts $handle "lef $sram_dir/lef/$master.lef"
    puts $handle "gds $sram_dir/gds/$master.gds"
}
set counts {}
foreach inst [[block] getInsts] { dict incr counts [[$inst getMaster] getName] }
foreach master [lsort [dict keys $counts]] { puts $handle "cell $master [dict get $counts $master]" }
close $handle
