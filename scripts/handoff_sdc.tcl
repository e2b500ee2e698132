# ============================================================================
# handoff_sdc.tcl  One mode's constraints of a routed level, written out
# ============================================================================

source [file join [file dirname [info script]] .. flow lib flow.tcl]

# The mode files source their common file and the sign-off helper, and
# place the port budgets against registers of this layout. write_sdc gives
# them as plain commands with every value and reference register resolved.
set mode    $::env(MODE)
set spef    [file normalize $::env(HANDOFF_SPEF)]
set out_dir [file normalize $::env(HANDOFF_OUT)]
file mkdir $out_dir

load_stage 6_final slow
if {![file exists $spef]} { error "parasitics $spef not found" }
read_spef $spef
set ::clock_tree_built 1
read_checked_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

# A port load set after the parasitics is timed wrongly until they are read again
read_spef $spef
report_worst_slack -max
report_worst_slack -min

write_sdc -no_timestamp [file join $out_dir $design_name.$mode.sdc]
