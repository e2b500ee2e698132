# ============================================================================
# handoff_views.tcl  Block LEF and one Liberty view of the top
# ============================================================================

source [file join [file dirname [info script]] .. flow lib flow.tcl]

# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow clock to output and hides hold
# misses in the chip.
set corner   $::env(CORNER)
set spef     [file normalize $::env(VIEW_SPEF)]
set view_dir [file join $stage_dir views]
file mkdir $view_dir

load_stage 6_final $corner
read_checked_sdc scripts/handoff_top_view.sdc
set_propagated_clock [all_clocks]

# The parasitics of the flat extraction, read after the port loads
if {![file exists $spef]} { error "parasitics $spef not found" }
read_spef $spef

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    [file join $view_dir ${design_name}_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $view_dir $design_name.lef]
}
