# ============================================================================
# flat_timing.tcl  Flat timing of jrx_top with its four partitions
# ============================================================================

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set run_dir   [file normalize $::env(FLAT_RUN_DIR)]
set link_spef [file normalize $::env(FLAT_LINK_SPEF)]
set top_spef  [file normalize $::env(FLAT_TOP_SPEF)]
set netlists  [list [file normalize $::env(FLAT_LINK_NETLIST)] [file normalize $::env(FLAT_TOP_NETLIST)]]
set links     {u_link_0 u_link_1 u_link_2 u_link_3}

# Constraints read after the mode's own, for the fault runs
set extra_sdc {}
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    foreach file $::env(FLAT_EXTRA_SDC) { lappend extra_sdc [file normalize $file] }
}

# The mode constraints source their common file from the repository root
cd [file join [file dirname [info script]] ..]
file mkdir $run_dir
foreach file [glob -nocomplain -directory $run_dir *.txt] { file delete $file }

# The partition's SRAM masters
source flow/jrx_link/config.tcl

# Warnings while constraints are read stop the run, as in the flow
proc read_constraints {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} result]
    set messages [sta::redirect_string_end]
    if {$failed} { error "$file: $result" }
    set warnings [regexp -all -inline -line {^Warning.*$} $messages]
    if {[llength $warnings]} {
        foreach warning $warnings { puts $warning }
        error "$file: [llength $warnings] warnings"
    }
}

proc format_slack {value} {
    return [format "%.3f" [sta::time_sta_ui $value]]
}

# One line per path: slack, start, end and both clocks
proc path_line {path_end} {
    set clocks {}
    foreach key {startpoint_clock endpoint_clock} {
        set clock [get_property $path_end $key]
        lappend clocks [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    }
    return [format "%8.3f  %s -> %s  (%s to %s)" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] {*}$clocks]
}

# Worst path of a query, or none
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    return [lindex $paths 0]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
           fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $platform_dir/lib/$cell_view.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_view.lib
}

# The partition's netlist is read as a module, so each u_link_N is linked
# to its cells and not to the Liberty view of the top's own flow
foreach netlist $netlists {
    if {![file exists $netlist]} { error "netlist $netlist not found" }
    read_verilog $netlist
}
link_design jrx_top
foreach link $links {
    set cells [llength [get_cells -quiet $link/*]]
    if {$cells < 1000} { error "$link holds $cells cells, not the partition's netlist" }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# One extraction of the partition serves all four instances. The top's
# SPEF is read first, because OpenSTA joins each partition net that reaches
# a port onto the top net's parasitics at the partition pin, and a top SPEF
# read later would replace the joined nets. All are read again after the
# constraints, because a port load set after a SPEF is timed wrongly until
# the SPEF is read again.

proc read_parasitics {} {
    global links link_spef top_spef
    foreach file [list $link_spef $top_spef] {
        if {![file exists $file]} { error "parasitics $file not found" }
    }
    read_spef $top_spef
    foreach link $links {
        read_spef -path $link $link_spef
    }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints constraints/jrx_top.$mode.sdc
read_constraints scripts/flat_links.sdc
foreach file $extra_sdc { read_constraints $file }
set_propagated_clock [all_clocks]
read_parasitics

# Drivers without parasitics, wholly or for some loads. A driver whose net
# reaches nothing else (the tree's dummy loads, buffers left unloaded by
# repair) needs none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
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
        # An input port drives the top's net of its own name
        set net [get_nets -quiet $name]
        set loads [expr {$net eq "" ? 1 : [llength [get_pins -of_objects $net]]}]
    }
    if {$loads > 0} { lappend missing $name }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_check [string trim [sta::redirect_string_end]]
set setup_problems [llength [regexp -all -inline -line {^Warning.*$} $setup_check]]

# ----------------------------------------------------------------------------
# Slack of the whole design
# ----------------------------------------------------------------------------

set summary [open $run_dir/summary.txt w]
puts $summary "run          $mode $corner"
puts $summary "annotation   drivers $listed partial $partial loaded [llength $missing] [join [lrange $missing 0 4]]"
puts $summary "check_setup  $setup_problems"
foreach side {max min} check {setup hold} {
    puts $summary [format "%-12s wns %s tns %s" $check \
        [format_slack [sta::worst_slack_cmd $side]] [format_slack [sta::total_negative_slack_cmd $side]]]
}

sta::redirect_file_begin $run_dir/paths.txt
sta::report_line "Flat timing, $mode, $corner\n\n$setup_check\n\nLoaded drivers without parasitics: [llength $missing]"
foreach name $missing { sta::report_line "  $name" }
foreach side {max min} check {setup hold} {
    sta::report_line "Worst $check path of each group"
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        sta::report_line [path_line $path_end]
    }
    sta::report_line ""
}

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------

foreach link $links {
    foreach direction {input output} {
        set pins [get_pins $link/* -filter "direction == $direction"]
        foreach side {max min} check {setup hold} {
            set path_end [worst_path -path_delay $side -through $pins]
            if {$path_end eq ""} { error "no $check path through the $direction pins of $link" }
            puts $summary [format "boundary     %s %-6s %-5s %s" $link $direction $check [path_line $path_end]]
            sta::report_line "Worst $check path through the $direction pins of $link"
            sta::report_path_end $path_end
        }
    }
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------
# The arrival at a register is the mean of its early and late arrival, so
# the 5% derates cancel, and counts from the clock's port (the device clock
# pin for core_clk). SRAM clock pins, clock gates and dividers are left out.

set arrivals [open $run_dir/arrivals.txt w]
dict for {clock pins} [::clock_arrival::latencies $sram_masters] {
    dict for {pin corners} $pins {
        foreach seconds [dict values $corners] {
            puts $arrivals [format "%-10s %8.4f  %s" $clock [expr {$seconds * 1e9}] [get_full_name $pin]]
        }
    }
}
close $arrivals

# ----------------------------------------------------------------------------
# Inputs timed from their clock pins
# ----------------------------------------------------------------------------
# Functional modes only, because in shift the capture registers only shift

if {$mode ne "shift"} {
    read_constraints scripts/flat_pins.sdc
    set inputs [list sysref pin_$device_clock]
    for {set lane 0} {$lane < 8} {incr lane} { lappend inputs rx_data_$lane pin_rx_clk_$lane }
    sta::redirect_file_begin $run_dir/pins.txt
    foreach {input clock} $inputs {
        set figures {}
        foreach side {max min} check {setup hold} {
            set path_end [worst_path -path_delay $side -from [get_clocks $clock]]
            if {$path_end eq ""} { error "no $check path from $input on $clock" }
            lappend figures $check [format "%.3f" [get_property $path_end slack]]
            sta::report_line "$input, $check, launched on $clock"
            sta::report_path_end $path_end
        }
        puts $summary [format "pin          %-10s %s" $input $figures]
    }
    sta::redirect_file_end
}

puts $summary "complete"
close $summary
puts [exec cat $run_dir/summary.txt]
