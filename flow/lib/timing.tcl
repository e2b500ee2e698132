# ============================================================================
# timing.tcl  Timing of one sign-off mode at one corner
# ============================================================================

source [file join [file dirname [info script]] flow.tcl]

set mode   $::env(MODE)
set corner $::env(CORNER)
set stage  $::env(TIMING_STAGE)

load_timed_stage $stage $corner [dict get $mode_sdc $mode]

set report [file join $report_dir timing_${stage}_${mode}_$corner.txt]
set record [file join $::env(RECORD_DIR) ${block}_${stage}_${mode}_$corner.txt]

# Worst path of each clock, with its three largest delay steps
proc path_summary {path_end} {
    set points [get_property $path_end points]
    set steps {}
    set last 0.0
    foreach point $points {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        set type port
        if {![get_property $pin is_port]} {
            set type [get_property [get_cells -of_objects $pin] ref_name]
        }
        lappend steps [list [expr {$arrival - $last}] "[get_full_name $pin] ($type)"]
        set last $arrival
    }
    set largest {}
    foreach step [lrange [lsort -real -decreasing -index 0 $steps] 0 2] {
        lappend largest [format "%.3f %s" {*}$step]
    }
    return $largest
}

proc clock_name {clock} {
    return [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
}

set handle [open $record w]
puts $handle "$block $stage $mode $corner"
puts $handle ""
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $handle [format "%-6s worst %8.3f ns  total %9.3f ns" $check \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        puts $handle [format "  %8.3f  %s -> %s  (%s to %s)" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] \
            [clock_name [get_property $path_end startpoint_clock]] \
            [clock_name [get_property $path_end endpoint_clock]]]
        foreach step [path_summary $path_end] { puts $handle "            $step" }
    }
    puts $handle ""
}
close $handle

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec cat $record]
