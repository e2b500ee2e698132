# ============================================================================
# check_layout_targets.tcl  Partition utilization and channel widths
# ============================================================================

set failures 0

proc result {passed name detail} {
    global failures
    if {!$passed} { incr failures }
    puts [format "%-5s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# One database per session: the partition's floorplan or the top
if {![info exists ::env(TARGET)] || $::env(TARGET) ni {utilization channels}} {
    puts "layout targets: FAIL, TARGET must be utilization or channels"
    exit 1
}
set target $::env(TARGET)
set input [expr {$target eq "utilization" ? "LINK_FLOORPLAN_DB" : "TOP_DB"}]
if {![info exists ::env($input)] || ![file readable $::env($input)]} {
    puts "FAIL  inputs                       $input is not set or not readable"
    puts "layout targets: FAIL"
    exit 1
}
set fault [expr {[info exists ::env(FAULT)] && $::env(FAULT) eq "1"}]

# Utilization target and channel limit
set target_utilization 53.0
set utilization_band   1.0
set channel_limit      25.0

proc um2 {value} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($value) / $dbu / $dbu}]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------
# The synthesized netlist in the partition outline, before taps, scan
# stitching and repair: cells and SRAMs over the core area.

if {$target eq "utilization"} {
    read_db $::env(LINK_FLOORPLAN_DB)
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [um2 [expr {wide([$master getWidth]) * [$master getHeight]}]]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
}
set core [$block getCoreArea]
set core_area [um2 [expr {wide([$core dx]) * [$core dy]}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - $target_utilization) <= $utilization_band}] "partition utilization" \
    [format "%.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2; target %.1f%% +- %.1f)" \
        $utilization $cell_area $macro_area $core_area $target_utilization $utilization_band]
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# The four partitions stand in one row along the south edge, so each
# channel is the gap between neighbours in x. The fault moves the east
# partition 20 um further east.

if {$target eq "channels"} {
    read_db $::env(TOP_DB)
    set block [ord::get_db_block]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "jrx_link"} { lappend partitions $inst }
}
result [expr {[llength $partitions] == 4}] "partitions" "[llength $partitions] instances of jrx_link"
set boxes {}
foreach inst $partitions {
    set box [$inst getBBox]
    set x_min [$box xMin]
    set x_max [$box xMax]
    if {$fault && [$inst getName] eq "u_link_3"} {
        set shift [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
        set x_min [expr {$x_min + $shift}]
        set x_max [expr {$x_max + $shift}]
    }
    lappend boxes [list $x_min $x_max [$inst getName]]
}
set boxes [lsort -integer -index 0 $boxes]
for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] west_min west_max west_name
    lassign [lindex $boxes $index] east_min east_max east_name
    set width [um [expr {$east_min - $west_max}]]
    result [expr {$width >= 0.0 && $width <= $channel_limit}] "channel $west_name $east_name" \
        [format "%.2f um (at most %.1f)" $width $channel_limit]
}
}

if {$failures} {
    puts "layout targets: FAIL, $failures failed"
    exit 1
}
puts "layout targets: PASS"
exit 0
