# ============================================================================
# sysref_sdf.tcl  SDF of one routed level at one corner
# ============================================================================

# The flow's extraction rules and corner scaling, from its shared file
source [file join [file dirname [info script]] .. flow lib flow.tcl]

set corner   $::env(SYSREF_CORNER)
set database [file normalize $::env(SYSREF_DB)]
set sdf_file [file normalize $::env(SYSREF_SDF)]
if {![file exists $database]} { error "database $database not found" }

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

lassign [dict get $corner_file $corner] cell_view sram_view
read_db $database
read_liberty $platform_dir/lib/$cell_view.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_view.lib
}
# The top times each partition by its abstract, whose pins load the top's nets
foreach name $hard_blocks {
    set view [file normalize [file join $::env(SYSREF_VIEWS) ${name}_$corner.lib]]
    if {![file exists $view]} { error "timing view $view not found" }
    read_liberty $view
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set folder [file join $stage_dir parasitics]
file mkdir $folder
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $folder nominal.spef]

# Capacitance scaled for the corner, as the flow's timing does
set handle [open [file join $folder nominal.spef]]
set text [read $handle]
close $handle
if {[string first "*C_UNIT 1 PF" $text] < 0} { error "nominal SPEF has no *C_UNIT 1 PF line to scale" }
set spef_file [file join $folder $corner.spef]
set handle [open $spef_file w]
puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $rc_scale $corner] PF"] $text]
close $handle
unset text
read_spef $spef_file
set source [format "source       %s, OpenRCX extraction with C x %.2f, Liberty %s" \
                $database [dict get $rc_scale $corner] $cell_view]
puts $source

# Drivers without parasitics stop the run, except those whose net reaches
# nothing else (the tree's dummy loads, buffers left unloaded by repair)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial]} {
    error "parasitic annotation report not understood"
}
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -of_objects $net]] - 1}]
    } else {
        set net [get_nets -quiet $name]
        set loads [expr {$net eq "" ? 1 : [llength [get_pins -of_objects $net]]}]
    }
    if {$loads > 0} { lappend missing $name }
}
puts "parasitics   $unannotated drivers without parasitics, [llength $missing] of them with loads, $partial partly annotated"
if {[llength $missing] || $partial} { error "drivers without parasitics: [lrange $missing 0 9]" }

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
# Ports are driven and loaded as in the constraints of both levels. No clock
# is defined, so every clock net carries its real slew and the delays match
# those of propagated clocks.

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set raw_file [file rootname $sdf_file].raw
write_sdf -divider / -include_typ -digits 4 -no_timestamp $raw_file

# The partition's abstract cells are left out, because simulation reads the
# partition's own netlist and SDF
set handle [open $raw_file]
set text [read $handle]
close $handle
set starts [lmap match [regexp -all -indices -inline {\n \(CELL\n} $text] {lindex $match 0}]
set end [string last "\n)" $text]
if {![llength $starts] || $end < [lindex $starts end]} { error "SDF $raw_file not understood" }
set kept [string range $text 0 [expr {[lindex $starts 0] - 1}]]
set dropped 0
foreach start $starts next [concat [lrange $starts 1 end] $end] {
    set cell [string range $text $start [expr {$next - 1}]]
    if {![regexp {\(CELLTYPE "([^"]+)"\)} $cell -> type]} { error "SDF cell without a type at $start" }
    if {$type in $hard_blocks} {
        incr dropped
    } else {
        append kept $cell
    }
}
append kept [string range $text $end end]
set handle [open $sdf_file w]
puts -nonewline $handle $kept
close $handle
file delete $raw_file
puts "sdf          $sdf_file, [llength $starts] cells, $dropped partition cells left out"

# ----------------------------------------------------------------------------
# Reference figures for the simulation
# ----------------------------------------------------------------------------
# The clock arrival at one register of the level and its rising data path,
# counted from the ports. In the top the register is the sysref sample
# register, timed from each device clock pin, and in the partition the port
# register of lmfc_phase, timed from the core_clk port.

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
if {$design_name eq "jrx_top"} {
    set sample_q [get_pins -of_objects [get_nets u_sysref/sysref_sample] -filter "direction == output"]
    if {[llength $sample_q] != 1} { error "sysref sample register not found" }
    set data_pin [get_pins [file dirname [get_full_name $sample_q]]/D]
    set data_port sysref
    create_clock -name dev_clk_a -period 7.272 [get_ports dev_clk_a]
    create_clock -name dev_clk_b -period 10.0 [get_ports dev_clk_b]
    set_clock_groups -physically_exclusive -group dev_clk_a -group dev_clk_b
    set clocks {dev_clk_a dev_clk_b}
} else {
    set data_port lmfc_phase
    create_clock -name core_clk -period 7.272 [get_ports core_clk]
    set clocks {core_clk}
}
set_propagated_clock [all_clocks]
foreach clock $clocks {
    set_input_delay 0.0 -clock $clock -add_delay [get_ports $data_port]
}
if {![info exists data_pin]} {
    set path_end [lindex [find_timing_paths -from [get_ports $data_port] -path_delay max -group_path_count 1] 0]
    if {$path_end eq ""} { error "no register path from $data_port" }
    set data_pin [$path_end pin]
}
set register [file dirname [get_full_name $data_pin]]

set report [open [file join $stage_dir reference_$corner.txt] w]
puts $report $source
foreach clock $clocks {
    set path_end [lindex [find_timing_paths -from [get_clocks $clock] -rise_to $data_pin \
                              -path_delay max -group_path_count 1] 0]
    if {$path_end eq ""} { error "no path from $data_port to $register on $clock" }
    set line [format "reference    %-9s %-5s insertion %.4f ns  path %.4f ns  register %s" $clock $corner \
                  [sta::time_sta_ui [$path_end target_clk_delay]] [sta::time_sta_ui [$path_end data_arrival_time]] \
                  $register]
    puts $line
    puts $report $line
    sta::redirect_string_begin
    report_checks -from [get_clocks $clock] -rise_to $data_pin -path_delay max \
        -format full_clock_expanded -digits 4
    puts $report [sta::redirect_string_end]
}
close $report
