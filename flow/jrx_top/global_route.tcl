# ============================================================================
# global_route.tcl  Top level diodes, global route and antenna repair
# ============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] corner.tcl]

# One corner, as for the tree repair: the top's generated clocks would mix
# the corners' latencies in one session.
load_stage 4_1_cts slow
set ::clock_tree_built 1
read_checked_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_estimate_rc {slow}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $flow_dont_use

# ----------------------------------------------------------------------------
# Diodes at the input pins and at the partitions
# ----------------------------------------------------------------------------
# The partitions' abstracts carry no antenna figures, so the router can't
# see the gates behind a partition input nor the drivers behind its outputs.
# A diode is placed beside every partition input, just outside the edge
# that holds the pin, and beside every top gate that a partition drives.
# Clock pins are left out: their nets end in buffers of the tree, whose
# short branches stay far below the ratio.

proc add_diode {master net name x y} {
    set core [[block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create [block] $master $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set diode_master [[ord::get_db] findMaster $antenna_cell]
set gap [to_dbu 3.0]
set partition_diodes 0
foreach partition [macro_instances] {
    set box [$partition getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set tag "[$partition getName]_[regsub -all {[^A-Za-z0-9_]} [[$iterm getMTerm] getName] _]"
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            if {$y > $middle} {
                set y [expr {[$box yMax] + $gap}]
            } else {
                set y [expr {[$box yMin] - $gap - [$diode_master getHeight]}]
            }
            add_diode $diode_master $net partition_diode_$tag $x $y
            incr partition_diodes
        } elseif {[$iterm isOutputSignal]} {
            set index 0
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} continue
                set gate [$load getInst]
                if {[[$gate getMaster] isBlock]} continue
                lassign [$gate getLocation] x y
                add_diode $diode_master $net partition_diode_${tag}_$index \
                    [expr {$x + [[$gate getMaster] getWidth]}] $y
                incr partition_diodes
                incr index
            }
        }
    }
}
puts "partition diodes: $partition_diodes"

set port_diodes [place_port_diodes $antenna_cell]
puts "port diodes: $port_diodes"
# No padding once the tree exists (see cts.tcl)
set_placement_padding -global -left 0 -right 0
hold_corner_cells
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The tree builder gives its root nets a non-default rule, and the
# incremental router of the repair step then stopped on one of them with a
# heap underflow (GRT-0183). The rules are taken off before routing.
set cleared 0
foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "clock nets without their non-default rule: $cleared"

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $report_dir congestion_5_1_grt.rpt] -verbose

estimate_parasitics -global_routing
report_slack_by_corner "at global route"

global_route -start_incremental
# test_mode's case analysis is lifted while nets are repaired (see
# cts_repair.tcl)
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $repair_max_wire_length \
    -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0.0 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir congestion_5_1_grt_repair.rpt]
estimate_parasitics -global_routing
report_slack_by_corner "after repair at global route"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file [file join $report_dir antenna_5_1_grt.txt]

global_connect
check_supplies
report_utilization [cell_area_summary]

save_stage 5_1_grt
