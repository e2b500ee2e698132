# ============================================================================
# eco_lane_polarity_names.tcl  ECO names for the cells that repair added
# ============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]

# Repair and antenna rounds name their cells by a counter. Every cell that
# the routed release lacks is renamed into the ECO's own name space, so
# that the frozen comparison can except the ECO's cells by one pattern.
read_db [stage_db 5_3_patch]

set handle [open [file join $report_dir eco_start_cells.txt]]
set start [dict create]
foreach name [split [read $handle] \n] { dict set start $name 1 }
close $handle

set renamed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] || [string match eco_* $name]} continue
    if {![$inst rename eco_$name]} { error "ECO: $name can't be renamed" }
    lappend renamed "$name -> eco_$name ([[$inst getMaster] getName])"
}

set handle [open [file join $report_dir eco_renamed.txt] w]
puts $handle "Cells added by repair and antenna rounds, renamed: [llength $renamed]"
foreach line $renamed { puts $handle "  $line" }
close $handle
puts "renamed [llength $renamed] cells"

save_stage 5_3_eco
