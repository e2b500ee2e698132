# ============================================================================
# flat_extract.tcl  Parasitics of one routed level for flat timing
# ============================================================================

# The flow's extraction rules and corner scaling, from its shared file
source [file join [file dirname [info script]] .. flow lib flow.tcl]

set database [file normalize $::env(FLAT_DB)]
if {![file exists $database]} { error "database $database not found" }
read_db $database

set folder [file join $stage_dir parasitics]
file mkdir $folder
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $folder nominal.spef]

# Each corner scales the capacitance as the flow's timing does
set handle [open [file join $folder nominal.spef]]
set text [read $handle]
close $handle
if {[string first "*C_UNIT 1 PF" $text] < 0} { error "nominal SPEF has no *C_UNIT 1 PF line to scale" }
foreach corner {slow fast} {
    set file [file join $folder $corner.spef]
    set handle [open $file w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $rc_scale $corner] PF"] $text]
    close $handle
    puts [format "%-5s C x %.2f  %s" $corner [dict get $rc_scale $corner] $file]
}
