# ============================================================================
# eco.tcl  Timing repair and incremental routing after detailed route
# ============================================================================

source [file join [file dirname [info script]] flow.tcl]

# Block hooks, replaced by the block's own file where it needs them
proc eco_before_repair {} {}

# Gives the driver of each clock net whose slowest sink passes limit (ns,
# first corner) the next size of sizes, and returns a line for the record.
# With registers_only set, only register clock pins count as sinks. Locked
# and firm drivers keep their size.
proc upsize_clock_drivers {limit sizes {registers_only 0}} {
    set upsized {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        set worst 0.0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {$registers_only && ![[[$iterm getInst] getMaster] isSequential]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $limit || $driver eq "NULL"} continue
        if {[$driver getPlacementStatus] in {FIRM LOCKED}} continue
        set size [lsearch -exact $sizes [[$driver getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        lappend upsized [format "%s %.3f ns" [$driver getName] $worst]
    }
    return "Clock drivers upsized for slew: [llength $upsized] ([join $upsized {, }])"
}
# Puts a buffer of cell ahead of the flip-flops of each clock net that
# reach the clock more than target (ns, slow corner) before its latest
# flip-flop. Buffers on the same net keep their branch. A net is left alone
# where one of those flip-flops lies within reserve of the latest. The
# flip-flops of a net are grouped by place, a group taking those within
# reach (um) of its centre, and each group gets a buffer of its own, so that
# no delay buffer drives a long wire. Returns a line for the record.
proc delay_early_clock_leaves {clocks target reserve cell {reach 150.0}} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set delayed {}
    foreach clock $clocks {
        if {![dict exists $latencies $clock]} { error "clock $clock reaches no register" }

        # Flip-flop clock pins and arrivals, by clock net
        set arrivals {}
        dict for {pin corners} [dict get $latencies $clock] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
            dict lappend arrivals [[$iterm getNet] getName] [list [get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}] $iterm]
        }
        set latest [tcl::mathfunc::max {*}[lmap entry [concat {*}[dict values $arrivals]] {lindex $entry 1}]]

        dict for {name entries} $arrivals {
            set times [lmap entry $entries {lindex $entry 1}]
            if {[tcl::mathfunc::min {*}$times] >= $latest - $target} continue
            if {[tcl::mathfunc::max {*}$times] > $latest - $reserve} continue
            # Groups by place: sums of x and y, and the pins
            set groups {}
            foreach entry $entries {
                lassign [[lindex $entry 2] getAvgXY] found load_x load_y
                set chosen -1
                for {set index 0} {$index < [llength $groups]} {incr index} {
                    lassign [lindex $groups $index] sum_x sum_y pins
                    set count [llength $pins]
                    set distance [expr {abs($sum_x / $count - $load_x) + abs($sum_y / $count - $load_y)}]
                    if {$distance <= [to_dbu $reach]} {
                        set chosen $index
                        break
                    }
                }
                if {$chosen < 0} {
                    lappend groups [list $load_x $load_y [list [lindex $entry 0]]]
                } else {
                    lset groups $chosen [list [expr {$sum_x + $load_x}] [expr {$sum_y + $load_y}] \
                        [concat $pins [list [lindex $entry 0]]]]
                }
            }

            foreach group $groups {
                lassign $group sum_x sum_y loads
                set count [llength $loads]
                set location [list [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]]
                set index [llength $delayed]
                insert_buffer -net $name -load_pins $loads -buffer_cell $cell -location $location \
                    -buffer_name clock_delay_$index -net_name clock_delay_net_$index
                lappend delayed [format "%s %s (%d flip-flops) %.3f to %.3f ns" $clock $name $count \
                    [tcl::mathfunc::min {*}$times] $latest]
            }
        }
    }
    return "Early clock leaves delayed: [llength $delayed] ([join $delayed {, }])"
}

proc eco_after_repair {} {}
proc eco_before_placement {} {}

set eco_unheld_ports {}
source [file join flow $block eco.tcl]

# Trial settings win over the block's own
foreach file $::env(CONFIG_OVERRIDE) { source $file }

set from [expr {[info exists ::env(FROM_STAGE)] ? $::env(FROM_STAGE) : "5_2_route"}]
set to   [expr {[info exists ::env(TO_STAGE)] ? $::env(TO_STAGE) : "5_3_eco"}]
set eco_start [clock seconds]

proc elapsed {} {
    return "[expr {[clock seconds] - $::eco_start}] s"
}

# ----------------------------------------------------------------------------
# Routed database and extracted parasitics
# ----------------------------------------------------------------------------

if {[llength $eco_corners] > 1} {
    load_corners $from $eco_corners
} else {
    load_stage $from [lindex $eco_corners 0]
}

# The extractor rewrites the routed wires in the database, and the detailed
# router then misreads them (DRT-1010). The routed stage is therefore
# extracted in a session of its own, and this one reads the SPEF files.
set ::env(FLAT_DB) [stage_db $from]
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) scripts/flat_extract.tcl >@ stdout 2>@ stderr
foreach corner $eco_corners {
    set file [file join $stage_dir parasitics $corner.spef]
    if {[llength $eco_corners] > 1} {
        read_spef -corner $corner $file
    } else {
        read_spef $file
    }
}

# The SDC comes after the parasitics, as in sign-off, because its port
# budgets take the register nearest the mean clock arrival as reference,
# and only with the wires is that the register that sign-off takes.
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_estimate_rc $eco_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $flow_dont_use

# Worst and total slack per corner and check, with the limit violations.
# The fanout count crashes unless a check report has run first.
proc timing_summary {label} {
    global eco_corners report_dir to
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $report_dir eco_limits_${to}_$label.txt]
    set rows {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        set corner [expr {[llength $eco_corners] == 1 ? [lindex $eco_corners 0] : $name}]
        foreach side {max min} {
            lappend rows [list $corner [expr {$side eq "max" ? "setup" : "hold"}] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    return [dict create slack $rows slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
}

set before [timing_summary before]
report_slack_by_corner "before the ECO"
puts "limit violations before the ECO: slew [dict get $before slew], capacitance [dict get $before capacitance], fanout [dict get $before fanout]"

# ----------------------------------------------------------------------------
# Record of the changes
# ----------------------------------------------------------------------------

proc write_record {lines} {
    global report_dir to eco_stages
    set handle [open [file join $report_dir eco_changes_$to.txt] w]
    puts $handle [join $lines \n]
    close $handle

    # Every pass of the level, in flow order
    set handle [open [file join $report_dir eco_changes.txt] w]
    foreach stage $eco_stages {
        set file [file join $report_dir eco_changes_$stage.txt]
        if {![file exists $file]} continue
        set section [open $file]
        puts -nonewline $handle [read $section]
        close $section
        if {$stage ne $to} { puts $handle "" }
        if {$stage eq $to} break
    }
    close $handle
}

# Before and after side by side, or a dash where nothing was measured after
proc slack_lines {before {after {}}} {
    set lines [list [format "%-6s %-6s %9s %9s   %9s %9s" corner check worst total worst total]]
    set rows_after [expr {[dict size $after] ? [dict get $after slack] : {}}]
    foreach row [dict get $before slack] row_after $rows_after {
        lassign $row corner check worst total
        set later {- -}
        if {[llength $row_after]} { set later [lmap value [lrange $row_after 2 3] {format %.3f $value}] }
        lappend lines [format "%-6s %-6s %9.3f %9.3f   %9s %9s" $corner $check $worst $total {*}$later]
    }
    lappend lines "" [format "%-24s %9s   %9s" "Limit violations" before after]
    foreach kind {slew capacitance fanout} {
        set later [expr {[dict size $after] ? [dict get $after $kind] : "-"}]
        lappend lines [format "  %-22s %9d   %9s" $kind [dict get $before $kind] $later]
    }
    return $lines
}

proc record_heading {} {
    global block from to eco_corners
    set lines [list "$block ECO, $from to $to, corners [join $eco_corners {, }]"]
    if {[info exists ::eco_note]} { lappend lines $::eco_note }
    lappend lines "" "Slack (ns), before and after"
    return $lines
}

# ----------------------------------------------------------------------------
# Netlist snapshot
# ----------------------------------------------------------------------------

# Master, location and orientation of every instance, and the pins of every
# signal net
proc netlist_snapshot {} {
    set cells [dict create]
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    set wired [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set nets [$net getName] [lsort $pins]
        if {[$net getWire] ne "NULL"} { dict set wired [$net getName] 1 }
    }
    return [list $cells $nets $wired]
}

lassign [netlist_snapshot] cells_before nets_before wired_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair warns that it has no estimated parasitics (EST-0027): the changed
# nets are timed without wire until they are routed and extracted again.

global_route -start_incremental
eco_before_repair

if {"design" in $eco_repairs} {
    # Case analysis on these ports hides their nets' slew from repair
    foreach port $eco_unheld_ports { unset_case_analysis [get_ports $port] }
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    foreach port $eco_unheld_ports { set_case_analysis 0 [get_ports $port] }
}
if {"setup" in $eco_repairs} {
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
}
if {"hold" in $eco_repairs} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -verbose
}

eco_after_repair
report_slack_by_corner "after repair, on the old wires and estimates"
puts "repair done after [elapsed]"

# New and resized cells
set inserted {}
set resized {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        lappend inserted [list $name $master]
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
        lappend resized [list $name [lindex [dict get $cells_before $name] 0] $master]
    }
}
set removed {}
dict for {name state} $cells_before {
    if {[[block] findInst $name] eq "NULL"} { lappend removed [list $name [lindex $state 0]] }
}

# ----------------------------------------------------------------------------
# Nothing to repair
# ----------------------------------------------------------------------------

if {![llength $inserted] && ![llength $resized] && ![llength $removed]} {
    global_route -end_incremental
    file copy -force [stage_db $from] [stage_db $to]
    # The copy keeps its source's date, which make would take as out of date
    file mtime [stage_db $to] [clock seconds]
    puts "no repair needed: $to is a copy of $from"
    write_record [concat [record_heading] [slack_lines $before $before] [list "" \
        "No cell was inserted, resized or removed: $to is a copy of $from." \
        "Run time [elapsed]"]]
    exit
}

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
# Every cell that keeps its master is locked, so that the detailed placer
# moves only the new and resized cells around the routed ones.

set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left [lindex $eco_padding 0] -right [lindex $eco_padding 1]
eco_before_placement
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Legality alone is checked, because later steps (antenna diodes) already
# left cells of the routed database inside each other's padding
set_placement_padding -global -left 0 -right 0
check_placement -verbose
puts "placement done after [elapsed]"

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# A net is rerouted when its pins changed, or when one of its cells was
# resized or moved. Repair has already taken the wires off most of them.

lassign [netlist_snapshot] cells_after nets_after
set changed_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
    }
}
set rerouted {}
dict for {name pins} $nets_after {
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$changed} {
        foreach pin $pins {
            if {[dict exists $changed_cells [file dirname $pin]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} { lappend rerouted $name }
}
set destroyed 0
foreach name $rerouted {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "nets to reroute: [llength $rerouted], wires taken off here: $destroyed"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file [file join $report_dir congestion_$to.rpt]
puts "global route done after [elapsed]"

# The incremental router also takes the wires off nets that it routed again
foreach name [dict keys $wired_before] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && $name ni $rerouted} { lappend rerouted $name }
}

# Cuts are kept 0.23 um apart while the router runs, as in the routing stage
# (see detail_route.tcl)
set_cut_spacing 0.22 0.23
set route_options [list -output_drc [file join $report_dir route_drc_$to.rpt] \
    -output_maze [file join $report_dir route_maze_$to.log] -verbose 1]
detailed_route {*}$route_options
set route_violations [drt::detailed_route_num_drvs]

# Each antenna round reroutes the nets that got a diode, against the lower
# target of the routing stage
set round 0
set_antenna_target 200 $antenna_route_ratio
while {[check_antennas -report_file [file join $report_dir antenna_${to}_round$round.txt]] > 0
       && $round < $antenna_iterations} {
    incr round
    repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
    detailed_route {*}$route_options
    set route_violations [drt::detailed_route_num_drvs]
}
set_antenna_target $antenna_route_ratio 200
set_cut_spacing 0.23 0.22
set antenna_violations [check_antennas -report_file [file join $report_dir antenna_$to.txt]]
puts "detailed route done after [elapsed]: $route_violations violations, antenna violations after $round repair rounds: $antenna_violations"

# Diodes of the antenna rounds count as inserted cells
foreach inst [[block] getInsts] {
    if {![dict exists $cells_after [$inst getName]]} {
        lappend inserted [list [$inst getName] [[$inst getMaster] getName]]
    }
}

set unrouted {}
foreach name $rerouted {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

global_connect
check_supplies
report_utilization [cell_area_summary]

# ----------------------------------------------------------------------------
# Database, timing on the new wires and the record
# ----------------------------------------------------------------------------

proc change_lines {} {
    global inserted resized removed rerouted route_violations antenna_violations round unrouted
    set width 8
    foreach entry [concat $inserted $resized $removed] {
        set width [expr {max($width, [string length [lindex $entry 0]])}]
    }
    set lines [list "" "Inserted cells ([llength $inserted])"]
    foreach entry [lsort -index 0 $inserted] {
        lappend lines [format "  %-*s  %-22s -> %s" $width [lindex $entry 0] - [lindex $entry 1]]
    }
    lappend lines "" "Resized cells ([llength $resized])"
    foreach entry [lsort -index 0 $resized] { lappend lines [format "  %-*s  %-22s -> %s" $width {*}$entry] }
    lappend lines "" "Removed cells ([llength $removed])"
    foreach entry [lsort -index 0 $removed] { lappend lines [format "  %-*s  %s" $width {*}$entry] }
    lappend lines "" "Rerouted nets ([llength $rerouted])"
    foreach name [lsort $rerouted] { lappend lines "  $name" }
    lappend lines "" "Detailed route violations $route_violations, antenna violations $antenna_violations\
        after $round repair rounds, unrouted nets [llength $unrouted]" "Run time [elapsed]"
    return $lines
}

# A failed route writes no database, so that make does not take it as done
if {$route_violations > 0 || [llength $unrouted]} {
    write_record [concat [record_heading] [slack_lines $before] [change_lines]]
    puts "Error: detailed route left $route_violations violations and [llength $unrouted] unrouted nets"
    exit 1
}
save_stage $to
puts "$to written after [elapsed]"

# The extractor may rewrite the wires now, since the database is written
read_extracted_parasitics $eco_corners
set after [timing_summary after]
report_slack_by_corner "after the ECO"
write_record [concat [record_heading] [slack_lines $before $after] [change_lines]]
