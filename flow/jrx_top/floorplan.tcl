# ============================================================================
# floorplan.tcl  Top level outline, partitions, scan flops and pins
# ============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]

# Netlist, constraints and the outline with its rows and tracks
start_floorplan

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The glitch-free multiplexer's own registers run on the device clocks also
# in shift, where test_mode holds them in reset, so they stay plain.

insert_scan_flops

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Lane order from west to east along the south edge, over the PHY. The west
# column holds the clock multiplexers and SYSREF logic, the south strip the
# PHY capture registers, and the north strip the register interface and the
# DDR output clusters.

set site_width [to_um [[[lindex [[block] getRows] 0] getSite] getWidth]]
set row_height [to_um [[[lindex [[block] getRows] 0] getSite] getHeight]]
set partition_x [snap [expr {$core_x0 + $west_column}] $core_x0 $site_width]
set partition_y [snap [expr {$core_y0 + $south_strip}] $core_y0 $row_height]
set partition_boxes {}

foreach name $partition_plan {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        puts "Error: partition $name not found"
        exit 1
    }
    place_macro -macro_name $name -location [list $partition_x $partition_y] -orientation R0 -exact
    set box [$inst getBBox]
    lappend partition_boxes [list [to_um [$box xMin]] [to_um [$box xMax]]]
    puts [format "%-10s R0 at %.2f %.2f" $name $partition_x $partition_y]
    set partition_x [expr {[to_um [$box xMax]] + floor($channel_width / $site_width + 1e-6) * $site_width}]
}
if {[llength [macro_instances]] != [llength $partition_plan]} {
    puts "Error: macros left out of the plan"
    exit 1
}

# The channels between partitions are left plain: rows are cut across
# their whole width, and kept only in the strips above and below.
cut_rows -halo_width_x [expr {$channel_width / 2.0}] -halo_width_y $macro_halo
check_macros $macro_halo

# ----------------------------------------------------------------------------
# Southwest corner
# ----------------------------------------------------------------------------
# The device clocks and SYSREF enter at the southwest corner, so the
# glitch-free multiplexer and the SYSREF capture and counter are held to the
# foot of the west column by an inclusive region. Nothing else is fenced.

set region [odb::dbRegion_create [block] southwest_corner]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $core_x0] [to_dbu $core_y0] \
    [to_dbu [expr {$core_x0 + $west_column - $channel_width / 2.0}]] [to_dbu [expr {$core_y0 + $corner_height}]]
set group [odb::dbGroup_create $region southwest_corner]
set held 0
foreach inst [[block] getInsts] {
    foreach module $corner_modules {
        if {[string match $module/* [$inst getName]]} {
            $group addInst $inst
            incr held
            break
        }
    }
}
puts "cells held at the southwest corner: $held"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each lane's PHY pins lie under its half of its partition, each link's DDR
# bus, forwarded clock and SYNC~ above its partition. The device clocks and
# SYSREF enter at the southwest corner, and the register and test pins on
# the west edge above them.

set placed {}
foreach box $partition_boxes link {0 1 2 3} {
    lassign $box left right
    set middle [expr {($left + $right) / 2.0}]
    foreach lane [list [expr {2 * $link}] [expr {2 * $link + 1}]] from [list $left $middle] to [list $middle $right] {
        set names [port_names [list rx_clk_$lane "rx_data_$lane\[*\]"]]
        set_io_pin_constraint -pin_names $names -region bottom:$from-$to
        lappend placed {*}$names
    }
    set names [port_names [list "out_data_$link\[*\]" out_clk_$link sync_n_$link]]
    set_io_pin_constraint -pin_names $names -region top:$left-$right
    lappend placed {*}$names
}

set_io_pin_constraint -pin_names $corner_pins -region left:$core_y0-[expr {$core_y0 + $corner_window}]
lappend placed {*}$corner_pins
set west {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni $placed} { lappend west $name }
}
set_io_pin_constraint -pin_names $west -region left:[expr {$core_y0 + $corner_window}]-$core_y1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude right:* -min_distance 2.0

save_stage 2_1_floorplan
