# ============================================================================
# floorplan.tcl  Link partition outline, scan flops, macros and pins
# ============================================================================

source [file join [file dirname [info script]] .. lib flow.tcl]

# Netlist, constraints and the outline with its rows and tracks
start_floorplan

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

insert_scan_flops

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The SRAMs stand in one column on the west side, with a strip of rows
# between them and the core edge. From the south: the lane receivers' band,
# the lower elastic buffer (mirrored, pins up), the band with both buffer
# ports and the deframer, the upper elastic buffer (pins down), a channel,
# the sample delay SRAM (mirrored, pins up) and the north band with the
# output registers. The logic column east of the SRAMs joins the bands.

set row_height [to_um [[[lindex [[block] getRows] 0] getSite] getHeight]]
set site_width [to_um [[[lindex [[block] getRows] 0] getSite] getWidth]]

set macro_x [snap [expr {$core_x0 + $edge_channel}] $core_x0 $site_width]
set gap_below [dict create lower_buffer $lane_band upper_buffer $buffer_band sample_delay $delay_gap]
set macro_y [expr {$core_y0}]
set unplaced [macro_instances]
set placed {}

foreach {master pattern orientation role} $macro_plan {
    set chosen ""
    foreach inst $unplaced {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            set chosen $inst
            break
        }
    }
    if {$chosen eq ""} {
        puts "Error: no instance of $master matching $pattern for $role"
        exit 1
    }
    set unplaced [lsearch -all -inline -not -exact $unplaced $chosen]

    set macro_y [snap [expr {$macro_y + [dict get $gap_below $role]}] $core_y0 $row_height]
    place_macro -macro_name [$chosen getName] -location [list $macro_x $macro_y] \
        -orientation $orientation -exact
    puts [format "%-14s %-40s %s at %.2f %.2f" $role [$chosen getName] $orientation $macro_x $macro_y]
    set macro_y [to_um [[$chosen getBBox] yMax]]
    dict set placed $role $chosen
}

if {[llength $unplaced]} {
    puts "Error: macros left out of the plan: [lmap inst $unplaced {$inst getName}]"
    exit 1
}

# Keep-out: no rows under a macro or within its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros $macro_halo

# The channel between the upper elastic buffer and the sample delay SRAM
# faces no SRAM pin on either side, and a cell in it reaches the rest of
# the partition only round the east end of the SRAM column. Its rows are
# blocked, so that it stays a routing channel.
set below [[dict get $placed upper_buffer] getBBox]
set above [[dict get $placed sample_delay] getBBox]
set channel_x1 [expr {max([$below xMax], [$above xMax]) + [to_dbu $macro_halo]}]
odb::dbBlockage_create [block] [$core xMin] [$below yMax] $channel_x1 [$above yMin]
puts [format "channel blocked: %.2f %.2f %.2f %.2f" $core_x0 [to_um [$below yMax]] \
    [to_um $channel_x1] [to_um [$above yMin]]]

# ----------------------------------------------------------------------------
# SRAM read registers
# ----------------------------------------------------------------------------
# Each read data pin feeds one register with no logic between. That register
# is placed in the first row beyond the halo on the pin side, under its pin,
# and fixed, so that the pin's wire stays short wherever the placer pulls the
# rest of the read path.

proc row_at {x y} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} { return $row }
    }
    return NULL
}

set core_x0_dbu [$core xMin]
set core_y0_dbu [$core yMin]
set site_dbu [to_dbu $site_width]
set row_dbu  [to_dbu $row_height]
set halo_dbu [to_dbu $macro_halo]
set fixed 0
foreach inst [macro_instances] {
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} { lappend loads $load }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        set pin [$iterm getBBox]
        lappend registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] \
            [[lindex $loads 0] getInst] [expr {[$pin yMin] > $middle}]]
    }

    set next_free 0
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry pin_x register pin_above
        set width [[$register getMaster] getWidth]
        set x [expr {max($pin_x - $width / 2, $next_free)}]
        set x [expr {$core_x0_dbu + int(ceil(double($x - $core_x0_dbu) / $site_dbu)) * $site_dbu}]
        if {$pin_above} {
            set y [expr {[$box yMax] + $halo_dbu}]
            set y [expr {$core_y0_dbu + int(ceil(double($y - $core_y0_dbu) / $row_dbu)) * $row_dbu}]
        } else {
            set y [expr {[$box yMin] - $halo_dbu - $row_dbu}]
            set y [expr {$core_y0_dbu + int(floor(double($y - $core_y0_dbu) / $row_dbu)) * $row_dbu}]
        }
        set row [row_at $x $y]
        if {$row eq "NULL"} {
            puts "Error: no row for [$register getName] at [to_um $x] [to_um $y]"
            exit 1
        }
        $register setOrient [$row getOrient]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        set next_free [expr {$x + $width + ($place_pad_left + $place_pad_right) * $site_dbu}]
        incr fixed
    }
}
puts "SRAM read registers fixed at their pins: $fixed"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The PHY side enters on the south edge, lane 0 west of lane 1, under its
# receiver. Everything else leaves north, with core_clk at the middle.

set middle [expr {$die_width / 2.0}]
set lane_0 [port_names {rx_clk_0 rx_data_0[*]}]
set lane_1 [port_names {rx_clk_1 rx_data_1[*]}]
set north {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni [concat $lane_0 $lane_1 core_clk]} { lappend north $name }
}

set_io_pin_constraint -pin_names $lane_0 -region bottom:$core_x0-$middle
set_io_pin_constraint -pin_names $lane_1 -region bottom:$middle-$core_x1
set_io_pin_constraint -pin_names core_clk \
    -region top:[expr {$middle - $clock_pin_window / 2}]-[expr {$middle + $clock_pin_window / 2}]
set_io_pin_constraint -pin_names $north -region top:$core_x0-$core_x1
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude left:* -exclude right:* -min_distance 2.0

save_stage 2_1_floorplan
