# ============================================================================
# abstract.tcl  Block LEF and one Liberty view of a routed block
# ============================================================================

source [file join [file dirname [info script]] flow.tcl]

# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock to output and hides hold
# misses at the top.
set corner $::env(CORNER)
set stage  $::env(ABSTRACT_STAGE)
set view_dir [file join $stage_dir views]
file mkdir $view_dir

set ::abstract_view 1
load_timed_stage $stage $corner $flow_sdc

# The raw reset is asynchronous and bounded inside the block, so the view
# carries no check for it. The top would otherwise need a clock for it.
if {[llength [get_ports -quiet rst_n]]} {
    set_false_path -from [get_ports rst_n]
}

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    [file join $view_dir ${design_name}_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $design_name.lef]
}
