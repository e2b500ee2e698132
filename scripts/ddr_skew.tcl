# ============================================================================
# ddr_skew.tcl  DDR data to forwarded clock skew at the pins
# ============================================================================

set mode      $::env(DDR_MODE)
set corner    $::env(DDR_CORNER)
set run_dir   [file normalize $::env(DDR_RUN_DIR)]
set link_spef [file normalize $::env(DDR_LINK_SPEF)]
set top_spef  [file normalize $::env(DDR_TOP_SPEF)]
set netlists  [list [file normalize $::env(DDR_LINK_NETLIST)] [file normalize $::env(DDR_TOP_NETLIST)]]
set links     {u_link_0 u_link_1 u_link_2 u_link_3}

# Tcl read after the constraints, for the fault run
set extra_files {}
if {[info exists ::env(DDR_EXTRA)]} {
    foreach file $::env(DDR_EXTRA) { lappend extra_files [file normalize $file] }
}

# The mode constraints source their common file from the repository root
cd [file join [file dirname [info script]] ..]
file mkdir $run_dir
foreach file [glob -nocomplain -directory $run_dir *.txt] { file delete $file }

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

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
           typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
           fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view sram_view
read_liberty $platform_dir/lib/$cell_view.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_$sram_view.lib
}

# The partition's netlist is read as a module, so that the tree's loads
# inside each u_link_N are its own cells and nets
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
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The top's SPEF goes first, because each partition net that reaches a port
# is joined onto the top net at the partition pin. Both are read again
# after the constraints, which set the port loads.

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
set ::clock_tree_built 1
read_constraints constraints/jrx_top.$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics
foreach file $extra_files { source $file }

# Loaded drivers without parasitics. A driver whose net reaches nothing
# else needs none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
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

set summary [open $run_dir/summary.txt w]
puts $summary "run          $mode $corner"
puts $summary [format "period       %.3f" [get_property [get_clocks core_clk] period]]
puts $summary "annotation   [llength $missing] [join [lrange $missing 0 4]]"

# ----------------------------------------------------------------------------
# Slack against out_clk_N with the sign-off constraints
# ----------------------------------------------------------------------------

# A report frees the path ends found before it, so each path end is read
# out before the next report.
sta::set_report_path_digits 3
set paths [open $run_dir/paths.txt w]
puts $paths "DDR output paths, $mode, $corner"
for {set link 0} {$link < 4} {incr link} {
    set bus [get_ports "out_data_$link\[*\]"]
    set figures {}
    foreach side {max min} check {setup hold} {
        set path_ends [find_timing_paths -to $bus -path_delay $side -group_path_count 64 -endpoint_path_count 1 \
                           -sort_by_slack]
        if {![llength $path_ends]} { error "no $check path to out_data_$link" }
        set endpoints {}
        foreach path_end $path_ends {
            if {[get_name [get_property $path_end endpoint_clock]] ne "out_clk_$link"} {
                error "[get_full_name [get_property $path_end endpoint]] is not checked against out_clk_$link"
            }
            lappend endpoints [get_full_name [get_property $path_end endpoint]]
        }
        set worst [lindex $path_ends 0]
        set slack [get_property $worst slack]
        set endpoint [get_property $worst endpoint]

        sta::redirect_string_begin
        sta::report_path_end $worst
        set report [sta::redirect_string_end]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock uncertainty$} $report -> uncertainty]} {
            error "no clock uncertainty in the $check report of out_data_$link"
        }
        lappend figures $check [format "%.3f" $slack] [llength [lsort -unique $endpoints]] \
            [format "%.3f" [expr {abs($uncertainty)}]]

        sta::redirect_string_begin
        report_checks -to $endpoint -path_delay $side -format full_clock_expanded -digits 3
        puts $paths "\nWorst $check path to out_data_$link\n[sta::redirect_string_end]"
    }
    puts $summary "slack        $link [join $figures]"
}
close $paths

# ----------------------------------------------------------------------------
# Arrivals at the pins
# ----------------------------------------------------------------------------
# The skew is read without the 5% derates, which the slack above carries
# with its reconvergence credit. Data and clock are each counted from the
# core_clk edge that launches them. The forwarded clock edge follows its
# data by one core period, so data less clock is 0 at the middle of the bit.

unset_timing_derate
sta::arrivals_invalid
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# {rise {min max} fall {min max}} at a port, of the paths of one clock,
# each counted from its own clock edge
proc port_arrivals {port clock} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    foreach edge {rise fall} {
        foreach side {min max} {
            set times {}
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> name mark]} continue
                if {$name ne $clock} continue
                set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time $clock_edge]) * 1e9}]
            }
            $paths finish
            if {![llength $times]} { error "no $side $edge arrival of $clock at [get_full_name $port]" }
            dict set found $edge $side [tcl::mathfunc::$side {*}$times]
        }
    }
    return $found
}

for {set link 0} {$link < 4} {incr link} {
    set clock [port_arrivals [get_ports out_clk_$link] out_clk_$link]
    set early {}
    set late {}
    foreach port [get_ports "out_data_$link\[*\]"] {
        set bit [get_full_name $port]
        set data [port_arrivals $port core_clk]
        lappend early [list [expr {min([dict get $data rise min], [dict get $data fall min])}] $bit]
        lappend late  [list [expr {max([dict get $data rise max], [dict get $data fall max])}] $bit]
    }
    if {[llength $early] != 32} { error "out_data_$link has [llength $early] bits" }
    lassign [lindex [lsort -real -index 0 $early] 0] data_early early_bit
    lassign [lindex [lsort -real -index 0 $late] end] data_late late_bit
    puts $summary [format "data         %d %.4f %.4f %s %s" $link $data_early $data_late $early_bit $late_bit]
    foreach edge {rise fall} {
        set clock_early [dict get $clock $edge min]
        set clock_late  [dict get $clock $edge max]
        puts $summary [format "clock        %d %s %.4f %.4f skew %.4f %.4f" $link $edge $clock_early $clock_late \
            [expr {$data_early - $clock_late}] [expr {$data_late - $clock_early}]]
    }
}

puts $summary "complete"
close $summary
puts [exec cat $run_dir/summary.txt]
