# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed partition
# ============================================================================

set database $::env(CHECK_DB)
set settings $::env(SETTINGS)
set failures 0

proc result {passed name detail} {
    global failures
    if {!$passed} { incr failures }
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
    global failures
    if {$failures} {
        puts "floorplan check: $failures failed"
        exit 1
    }
    puts "floorplan check: all passed"
    exit 0
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The settings files are read in order, in a safe interpreter that knows only
# 'set', so any line other than a comment or an assignment fails the check.

foreach file [concat $database $settings] {
    if {![file readable $file]} {
        result 0 inputs "$file is missing"
        finish
    }
}

set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
    if {$command ni {set}} { $reader hide $command }
}
foreach file $settings {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[catch {$reader eval $text} message]} {
        result 0 settings "$file: $message"
        finish
    }
}
proc setting {name} {
    global reader
    if {![$reader invokehidden info exists $name]} {
        result 0 settings "$name is not set"
        finish
    }
    return [$reader eval [list set $name]]
}

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# 53% of the core, cells and macros together, within 5 points either way

set target_util 53.0
set util_band   5.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {[setting target_util] == $target_util && [setting util_band] <= $util_band}] \
    "utilization setting" "target [setting target_util]%, band [setting util_band]"
result [expr {abs($utilization - $target_util) <= $util_band}] utilization \
    [format "%.1f%% (%.0f to %.0f%%)" $utilization [expr {$target_util - $util_band}] \
        [expr {$target_util + $util_band}]]

# ----------------------------------------------------------------------------
# Macros: orientation, stacking and keep-out
# ----------------------------------------------------------------------------
# Lower elastic buffer mirrored (pins up), upper one upright (pins down), the
# sample delay SRAM mirrored at the top (pins up), stacked in that order.

set planned {lower_buffer MX upper_buffer R0 sample_delay MX}
set order {}
foreach {master pattern orientation role} [setting macro_plan] {
    lappend order $role
    result [expr {[dict exists $planned $role] && [dict get $planned $role] eq $orientation}] \
        "orientation setting" "$role $orientation"
}
result [expr {$order eq [dict keys $planned]}] "macro order setting" $order

set remaining [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set last_top -1
foreach {master pattern orientation role} [setting macro_plan] {
    set chosen ""
    foreach inst $remaining {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            set chosen $inst
            break
        }
    }
    if {$chosen eq ""} {
        result 0 "macro $role" "no instance of $master"
        continue
    }
    set remaining [lsearch -all -inline -not -exact $remaining $chosen]
    set box [$chosen getBBox]
    result [expr {[$chosen getOrient] eq $orientation && [dict get $planned $role] eq [$chosen getOrient]}] \
        "macro $role" "[$chosen getName] [$chosen getOrient]"
    result [expr {[$box yMin] > $last_top}] "stacking $role" [format "bottom at %.2f um" [um [$box yMin]]]
    set last_top [$box yMax]
}
result [expr {[llength $remaining] == 0}] "macros planned" "[llength $macros] macros"

set halo [setting macro_halo]
result [expr {$halo >= 5.0}] "halo setting" "$halo um"
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set intruders 0
    foreach row [$block getRows] {
        set site [$row getBBox]
        if {[$site xMin] < [$box xMax] + $halo_dbu && [$site xMax] > [$box xMin] - $halo_dbu
            && [$site yMin] < [$box yMax] + $halo_dbu && [$site yMax] > [$box yMin] - $halo_dbu} {
            incr intruders
        }
    }
    result [expr {$intruders == 0}] "keep-out" "[$inst getName]: $intruders rows inside the halo"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Lane pins on the south edge with lane 0 west of lane 1, everything else on
# the north edge, core_clk near the middle, all on Metal5 or below.

set die [$block getDieArea]
set lane_x {0 {} 1 {}}
set misplaced {}
set high_pins {}
set layer_rank {Metal1 1 Metal2 2 Metal3 3 Metal4 4 Metal5 5 TopMetal1 6 TopMetal2 7}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name (unplaced)"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[dict get $layer_rank $layer] > 5} { lappend high_pins "$name ($layer)" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set south [expr {[$box yMin] <= [$die yMin]}]
    set north [expr {[$box yMax] >= [$die yMax]}]
    if {[regexp {^rx_(clk|data)_([01])} $name -> kind lane]} {
        if {!$south} { lappend misplaced "$name (not south)" }
        dict lappend lane_x $lane $x
    } elseif {!$north} {
        lappend misplaced "$name (not north)"
    }
    if {$name eq "core_clk"} { set clock_x $x }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
    [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "lanes south, others north"}]
set lane_0 [dict get $lane_x 0]
set lane_1 [dict get $lane_x 1]
result [expr {[llength $lane_0] && [llength $lane_1]
    && [tcl::mathfunc::max {*}$lane_0] < [tcl::mathfunc::min {*}$lane_1]}] "lane order" "lane 0 west of lane 1"
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
result [expr {[info exists clock_x] && abs($clock_x - $middle) <= 0.05 * [$die dx]}] "core_clk pin" \
    [expr {[info exists clock_x] ? [format "%.1f um from the middle" [um [expr {$clock_x - $middle}]]] : "missing"}]
result [expr {[llength $high_pins] == 0}] "pin layers" \
    [expr {[llength $high_pins] ? [lrange $high_pins 0 5] : "Metal5 or below"}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every register is a scan flop. Clock gates and latches are not registers.

set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan
    } elseif {![string match sg13g2_*lgcp* $name] && ![string match sg13g2_dl* $name]} {
        lappend plain [$inst getName]
    }
}
result [expr {$scan > 0 && [llength $plain] == 0}] "scan flops" \
    "$scan scan, [llength $plain] plain [lrange $plain 0 3]"

set chains [setting scan_chains]
result [expr {[dict keys $chains] eq {0 1 2} && [dict values $chains] eq {core_clk rx_clk_0 rx_clk_1}}] \
    "scan chain setting" $chains

# ----------------------------------------------------------------------------
# Routing layers and grid
# ----------------------------------------------------------------------------
# Signals on Metal1 to Metal5, the grid's own straps and block pins on
# TopMetal1, and no TopMetal2 in the partition.

result [expr {[setting max_routing_layer] eq "Metal5"
    && [setting min_routing_layer] in {Metal1 Metal2}}] "routing layers" \
    "[setting min_routing_layer] to [setting max_routing_layer]"
result [expr {[setting grid_top_layer] eq "TopMetal1"}] "grid top layer" [setting grid_top_layer]

set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} { dict set grid_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
result [expr {![dict exists $grid_layers TopMetal2] && [dict exists $grid_layers TopMetal1]}] \
    "grid layers" [lsort [dict keys $grid_layers]]

set supply_pins {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        }
    }
    result [expr {[dict keys $layers] eq {TopMetal1}}] "supply pins $name" [dict keys $layers]
}

finish
