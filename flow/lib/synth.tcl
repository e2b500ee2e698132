# ============================================================================
# synth.tcl  Yosys synthesis to IHP SG13G2 cells
# ============================================================================

yosys -import

set block     $::env(BLOCK)
set stage_dir [file normalize $::env(STAGE_DIR)]
file mkdir $stage_dir/reports $stage_dir/results
source flow/$block/config.tcl
if {[info exists ::env(CONFIG_OVERRIDE)]} {
    foreach file $::env(CONFIG_OVERRIDE) { source $file }
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib     $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Cell and macro views
read_liberty -lib -overwrite $cell_lib
foreach master $sram_masters {
    read_liberty -lib -overwrite $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
foreach name $hard_blocks {
    read_liberty -lib -overwrite [file join [file dirname $stage_dir] $name views ${name}_slow.lib]
}
set blackboxes [concat $sram_masters $hard_blocks]

# RTL. A hardened block's own source is left out, and its Liberty view
# stands in for it.
set sources {}
foreach file $::env(RTL_FILES) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set defined [regexp -all -inline -line {^\s*module\s+(\w+)} $text]
    set hardened 0
    foreach {line name} $defined {
        if {$name in $hard_blocks} { set hardened 1 }
    }
    if {!$hardened} { lappend sources $file }
}
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name]
foreach name $blackboxes { lappend slang_args --blackboxed-module $name }
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design_name

# Coarse synthesis, keeping each module
synth -top $design_name -run :fine
keep_hierarchy
synth -top $design_name -flatten -run coarse:fine
synth -top $design_name -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Clock gates ahead of flop mapping. The gate's test enable is tied low here
# and joined to test_mode by the scan step, so every register shifts.
lassign $synth_clock_gate gate_cell gate_pins
clockgate -pos $gate_cell $gate_pins -tie_lo $synth_gate_test_pin -min_net_size $synth_gate_min_flops

# Flops and logic
set dont_use {}
foreach cell $synth_dont_use { lappend dont_use -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints [file join $stage_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/$synth_abc_script -liberty $cell_lib {*}$dont_use \
    -constr $constraints -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
tee -o $stage_dir/reports/synth_check.txt check
tee -o $stage_dir/reports/synth_stat.txt stat -liberty $cell_lib -top $design_name
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $stage_dir/results/1_synth.v
