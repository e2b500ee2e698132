# ============================================================================
# synth_check_netlist.tcl  Quick gate netlist for the netlist checks
# ============================================================================

# This netlist stands in for the flow's synthesis result until one exists.
# It keeps every module, as the flow does, so that instance paths match, and
# it has no clock gates and no timing-driven mapping.

yosys -import

set design_name $::env(CHECK_DESIGN)
set output      $::env(CHECK_OUTPUT)

set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib  $kit_dir/sg13g2_sram/lib

# Cell and macro views
read_liberty -lib -overwrite $cell_lib
set blackboxes {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
foreach master $blackboxes {
    read_liberty -lib -overwrite $sram_lib/${master}_typ_1p20V_25C.lib
}

# The top is checked with the partitions as separate netlists
if {$design_name eq "jrx_top"} {
    lappend blackboxes jrx_link
}

# RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name]
foreach name $blackboxes { lappend slang_args --blackboxed-module $name }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# Generic synthesis, keeping each module
synth -top $design_name -run :fine
keep_hierarchy
synth -top $design_name -flatten -run coarse:check
opt -purge

# Mapping
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt
setundef -zero
abc -liberty $cell_lib
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

check -assert -mapped
stat
write_verilog -noattr -noexpr -nohex -nodec $output

# Partition parameters
# read_slang keeps the parameters and loop variables of a blackboxed module
# on its instances. The partition netlists have no parameters, so the
# overrides are dropped to let the simulator bind the instances.
set handle [open $output r]
set lines [split [read $handle] "\n"]
close $handle

set kept {}
set skipping 0
foreach line $lines {
    if {[regexp {^\s*jrx_link #\($} $line]} {
        set skipping 1
    } elseif {$skipping && [regexp {^\s*\) (\S+) \($} $line -> instance]} {
        lappend kept "  jrx_link $instance ("
        set skipping 0
    } elseif {!$skipping} {
        lappend kept $line
    }
}

set handle [open $output w]
puts -nonewline $handle [join $kept "\n"]
close $handle
