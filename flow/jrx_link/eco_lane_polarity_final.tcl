# ============================================================================
# eco_lane_polarity_final.tcl  Final database of the lane polarity ECO
# ============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]

# The flow library's final stage is not used here: its fill step breaks the
# name table of the patched database (instances that are then not found by
# name), so the patch stage fills its own gaps and this stage only names,
# checks and writes the result.
load_stage 5_3_patch slow

# ----------------------------------------------------------------------------
# Names of the repair cells
# ----------------------------------------------------------------------------
# Repair names its cells by a counter. Every cell that the routed release
# lacks is renamed into the ECO's own name space, so that the frozen
# comparison can except the ECO's cells by one pattern.

set handle [open [file join $report_dir eco_start_cells.txt]]
set start [dict create]
foreach name [split [read $handle] \n] { dict set start $name 1 }
close $handle

set renamed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set fill [string match sg13g2_fill_* [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "LOCKED" && ($fill || ![dict exists $start $name])} {
        $inst setPlacementStatus PLACED
    }
    if {[dict exists $start $name]} continue
    if {[string match eco_* $name]} continue
    if {![$inst rename eco_$name]} { error "ECO: $name can't be renamed" }
    lappend renamed "$name -> eco_$name ([[$inst getMaster] getName])"
}

set handle [open [file join $report_dir eco_renamed.txt] w]
puts $handle "Cells added by repair, renamed: [llength $renamed]"
foreach line $renamed { puts $handle "  $line" }
close $handle
puts "renamed [llength $renamed] cells"

# ----------------------------------------------------------------------------
# Checks and the final views
# ----------------------------------------------------------------------------

check_placement -verbose
global_connect
check_supplies
report_utilization [cell_area_summary]

# Every instance must still be found by its name
set lost 0
foreach inst [[block] getInsts] {
    if {[[block] findInst [$inst getName]] eq "NULL"} { incr lost }
}
if {$lost} { error "ECO: $lost instances are not found by their names" }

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
