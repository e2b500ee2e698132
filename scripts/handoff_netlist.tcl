# ============================================================================
# handoff_netlist.tcl  Verilog of a routed level, with and without supplies
# ============================================================================

source [file join [file dirname [info script]] .. flow lib flow.tcl]

set out_dir [file normalize $::env(HANDOFF_OUT)]
file mkdir $out_dir

read_db [stage_db 6_final]
write_verilog [file join $out_dir $design_name.v]
write_verilog -include_pwr_gnd [file join $out_dir ${design_name}_power.v]
