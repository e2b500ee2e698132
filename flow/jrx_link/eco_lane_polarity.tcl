# ============================================================================
# eco_lane_polarity.tcl  Lane polarity inversion patched into the routed partition
# ============================================================================

# Read after the partition's own settings by the ECO stage of flow/eco.mk.
# The netlist is patched at the cut in the first hook of flow/lib/eco.tcl,
# which then repairs, legalizes the new cells and reroutes their nets.

set eco_corners      {slow fast}
set eco_stages       {5_3_patch}
set eco_repairs      {design setup hold}

# Only new misses are repaired, so that the released cells keep their
# sizes. The hold margin is the release's.
set eco_setup_margin 0.0
set eco_hold_margin  0.04

# The flow library's antenna rounds are not run here. With this database,
# diodes that repair_antennas inserts leave the fill step of the final
# stage writing a database that OpenROAD can't read back (an assertion on
# an instance's pin index while the block is read). The two long nets
# from LINK_CTRL to the lanes, the only nets that needed diodes in a run
# with the rounds, get diodes of the patch's own at their gates instead.
set antenna_iterations 0

# Fill cells within this distance (um) of a new cell are taken out before
# legalization, and those that the new cells leave free are put back
set eco_fill_window  40.0

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# Nets by name without the escapes of bus indices
proc eco_net {name} {
    if {![info exists ::eco_net_index]} {
        set ::eco_net_index [dict create]
        foreach net [[block] getNets] {
            dict set ::eco_net_index [string map {\\ {}} [$net getName]] $net
        }
    }
    if {![dict exists $::eco_net_index $name]} { error "ECO: no net $name" }
    return [dict get $::eco_net_index $name]
}

proc eco_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    return $inst
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "ECO: net [$net getName] has no driver"
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc eco_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    return $iterm
}

# Follows buffers back from a net to the flip-flop that drives it
proc eco_register_behind {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set inst [[eco_driver $net] getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            error "ECO: [$inst getName] behind [$net getName] is no buffer"
        }
        set net [[eco_pin $inst A] getNet]
    }
    error "ECO: no register behind [$net getName]"
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# A new cell, placed at a point (database units) until legalization
proc eco_cell {master name point} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "ECO: no master $master" }
    set inst [odb::dbInst_create [block] $cell $name]
    if {$inst eq "NULL"} { error "ECO: instance $name exists" }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    return $inst
}

proc eco_new_net {name} {
    # A net that shares its instance's name makes the parasitics reader take
    # the net's nodes for that instance's pins
    set net [odb::dbNet_create [block] ${name}_net]
    if {$net eq "NULL"} { error "ECO: net ${name}_net exists" }
    eco_net bus_request
    dict set ::eco_net_index [string map {\\ {}} $name] $net
    return $net
}

# Connects pin to net, a net object or a name
proc eco_connect {inst pin net} {
    set iterm [eco_pin $inst $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Puts a two-input cell into a connection, with the released signal on
# its A pin. Behind a driver pin the cell drives the driver's net and its
# loads, and the driver moves to a new net. Ahead of a load pin the cell
# drives a new net into that pin alone. Returns the cell.
proc eco_insert {pin master name other_pin other_net} {
    set net [$pin getNet]
    set side [expr {[$pin isOutputSignal] ? "inner" : "outer"}]
    set new [eco_new_net "${name}_input"]
    $pin disconnect
    lassign [eco_center [$pin getInst]] x y
    set cell [eco_cell $master $name [list $x $y]]
    set output [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]
    eco_connect $cell $other_pin $other_net
    if {$side eq "inner"} {
        $pin connect $new
        eco_connect $cell A $new
        eco_connect $cell $output $net
    } else {
        eco_connect $cell A $net
        eco_connect $cell $output $new
        $pin connect $new
    }
    return $cell
}

# A clock net that reaches its port through buffers alone, with no clock
# gate on the way
proc eco_ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set inst [[eco_driver $net] getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return 0 }
        set net [[eco_pin $inst A] getNet]
    }
    return 0
}

# Clock leaf of a domain for a new register: an ungated leaf net of the
# given registers, driven by a buffer, under the fanout limit and nearest
# to point
proc eco_clock_leaf {registers point} {
    lassign $point x y
    set best NULL
    set best_cost 0
    foreach inst $registers {
        set net [[eco_pin $inst CLK] getNet]
        if {[llength [eco_loads $net]] >= 8} continue
        if {![dict exists $::eco_leaf_ungated [$net getName]]} {
            dict set ::eco_leaf_ungated [$net getName] [eco_ungated $net]
        }
        if {![dict get $::eco_leaf_ungated [$net getName]]} continue
        set driver [[eco_driver $net] getInst]
        lassign [eco_center $driver] dx dy
        set cost [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "NULL" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq "NULL"} { error "ECO: no clock leaf with room near $point" }
    return $best
}

# First driver behind a net that is not a buffer, or the port
proc eco_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set inst [[eco_driver $net] getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[eco_pin $inst A] getNet]
    }
    error "ECO: no root behind [$net getName]"
}

# A net of the same tree as reference (reset or scan enable) that still
# takes a load under the fanout limit, nearest to point. The released
# nets keep their buffers, so that repair does not split them.
proc eco_spare_net {reference registers pin point} {
    lassign $point x y
    set root [eco_root $reference]
    set best NULL
    foreach inst $registers {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [eco_loads $net]] >= 8} continue
        if {![dict exists $::eco_roots [$net getName]]} { dict set ::eco_roots [$net getName] [eco_root $net] }
        if {[dict get $::eco_roots [$net getName]] ne $root} continue
        lassign [eco_center [[eco_driver $net] getInst]] dx dy
        set cost [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "NULL" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq "NULL"} { error "ECO: no $pin net of [$reference getName] with room near $point" }
    return $best
}

# A scan flip-flop with reset, clocked from a leaf of its domain
proc eco_register {name point registers reset d q} {
    set flop [eco_cell sg13g2_sdfrbpq_1 $name $point]
    eco_connect $flop CLK [eco_clock_leaf $registers $point]
    eco_connect $flop RESET_B [eco_spare_net $reset $registers RESET_B $point]
    eco_connect $flop D $d
    eco_connect $flop Q $q
    return $flop
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new flip-flops of a domain join its chain as one run, after the
# released register nearest to them, so that only one scan connection of
# the release is cut. The chain report is written again with the lengths.

proc eco_join_chain {chain flops registers} {
    lassign [eco_center [lindex $flops 0]] x y
    set best NULL
    foreach inst $registers {
        set q [[eco_pin $inst Q] getNet]
        set next NULL
        foreach iterm [eco_loads $q] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
        }
        if {$next eq "NULL"} continue
        lassign [eco_center $inst] rx ry
        set cost [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "NULL" || $cost < $best_cost} {
            set best $inst
            set best_cost $cost
            set best_next $next
        }
    }
    if {$best eq "NULL"} { error "ECO: no scan connection near the new flip-flops of chain $chain" }

    set enable [[eco_pin $best SCE] getNet]
    set previous [[eco_pin $best Q] getNet]
    $best_next disconnect
    foreach flop $flops {
        eco_connect $flop SCE [eco_spare_net $enable $registers SCE [eco_center $flop]]
        eco_connect $flop SCD $previous
        set previous [[eco_pin $flop Q] getNet]
    }
    $best_next connect $previous
    dict incr ::eco_chain_added $chain [llength $flops]
    return "chain $chain: [llength $flops] flip-flops after [$best getName], ahead of [[$best_next getInst] getName]"
}

proc eco_write_chains {} {
    global report_dir
    set input [open $::env(ECO_CHAINS)]
    set output [open [file join $report_dir scan_chains.txt] w]
    set header 1
    while {[gets $input line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {$header && [llength $fields] == 6 && [string is integer [lindex $fields 0]]
            && [dict exists $::eco_chain_added [lindex $fields 0]]} {
            set chain [lindex $fields 0]
            set length [expr {[lindex $fields 2] + [dict get $::eco_chain_added $chain]}]
            set line [format "%-6s %-40s %7d %8d  %-50s %s" $chain [lindex $fields 1] $length \
                [lindex $fields 3] [lindex $fields 4] [lindex $fields 5]]
        }
        if {$line eq ""} { set header 0 }
        puts $output $line
    }
    close $input
    close $output
}

# ----------------------------------------------------------------------------
# The patch
# ----------------------------------------------------------------------------

proc eco_patch_registers {} {
    set lines {}

    # Register bus, registered at the partition edge
    set address [lmap bit {0 1 2 3 4 5} {eco_net "bus_address\[$bit\]"}]
    set request [eco_net bus_request]
    set write [eco_net bus_write]

    # LINK_CTRL is the only register that lane_reset is written from
    set reference [eco_register_behind [eco_net "lane_reset\[0\]"]]
    set clock_registers {}
    foreach inst [[block] getInsts] {
        if {[string match u_regs/* [$inst getName]] && [[$inst getMaster] isSequential]
            && [$inst findITerm CLK] ne "NULL"} {
            lappend clock_registers $inst
        }
    }
    set reset [[eco_pin $reference RESET_B] getNet]
    set point [eco_center $reference]

    # Address 0x00 with a request, for writes and for reads
    set low [eco_cell sg13g2_nor4_1 eco_regs_address_low $point]
    foreach pin {A B C D} net [lrange $address 0 3] { eco_connect $low $pin $net }
    eco_connect $low Y [eco_new_net eco_regs_address_low]
    set high [eco_cell sg13g2_nor2_1 eco_regs_address_high $point]
    eco_connect $high A [lindex $address 4]
    eco_connect $high B [lindex $address 5]
    eco_connect $high Y [eco_new_net eco_regs_address_high]
    set select [eco_cell sg13g2_and3_1 eco_regs_link_ctrl_select $point]
    eco_connect $select A [eco_net eco_regs_address_low]
    eco_connect $select B [eco_net eco_regs_address_high]
    eco_connect $select C $request
    eco_connect $select X [eco_new_net eco_regs_link_ctrl_select]
    set store [eco_cell sg13g2_and2_1 eco_regs_link_ctrl_write $point]
    eco_connect $store A [eco_net eco_regs_link_ctrl_select]
    eco_connect $store B $write
    eco_connect $store X [eco_new_net eco_regs_link_ctrl_write]
    set load [eco_cell sg13g2_nor2b_1 eco_regs_link_ctrl_read $point]
    eco_connect $load A $write
    eco_connect $load B_N [eco_net eco_regs_link_ctrl_select]
    eco_connect $load Y [eco_new_net eco_regs_link_ctrl_read]

    set flops {}
    foreach lane {0 1} {
        set bit [expr {8 + $lane}]

        # Write data bit, from its register at the partition edge
        set data [eco_net "bus_write_data\[$bit\]"]

        # LINK_CTRL bit with its write multiplexer
        set polarity [eco_new_net eco_lane_polarity_$lane]
        set next [eco_cell sg13g2_mux2_1 eco_regs_lane_polarity_next_$lane $point]
        eco_connect $next A0 $polarity
        eco_connect $next A1 $data
        eco_connect $next S [eco_net eco_regs_link_ctrl_write]
        eco_connect $next X [eco_new_net eco_regs_lane_polarity_next_$lane]
        lappend flops [eco_register eco_regs_lane_polarity_$lane $point $clock_registers $reset \
            [eco_net eco_regs_lane_polarity_next_$lane] $polarity]

        # Diodes at the register end of the net that runs to the lane
        foreach index {0 1} {
            set diode [eco_cell $::antenna_cell eco_regs_polarity_diode_${lane}_$index $point]
            eco_connect $diode A $polarity
        }

        # Read-back term into the read data register, which the released
        # logic holds at 0 for this bit of LINK_CTRL
        set term [eco_cell sg13g2_and2_1 eco_regs_read_polarity_$lane $point]
        eco_connect $term A [eco_net eco_regs_link_ctrl_read]
        eco_connect $term B $polarity
        eco_connect $term X [eco_new_net eco_regs_read_polarity_$lane]
        set port [[block] findBTerm "reg_rdata\[$bit\]"]
        if {$port eq "NULL"} { error "ECO: no port reg_rdata\[$bit\]" }
        set rdata [eco_register_behind [$port getNet]]
        eco_insert [eco_pin $rdata D] sg13g2_or2_1 eco_regs_rdata_$bit B [eco_net eco_regs_read_polarity_$lane]
        lappend lines "reg_rdata\[$bit\] register [$rdata getName], LINK_CTRL write like [$reference getName]"
    }
    set ::eco_core_flops $flops
    return $lines
}

proc eco_patch_lane {lane} {
    set prefix u_lane_$lane
    set tag lane$lane
    set lines {}

    # Lane clock leaves, reset and the place of the request synchronizer
    set registers {}
    foreach inst [[block] getInsts] {
        if {[string match $prefix/* [$inst getName]] && [[$inst getMaster] isSequential]
            && [$inst findITerm CLK] ne "NULL"} {
            lappend registers $inst
        }
    }
    set reference [eco_inst $prefix/u_sync_request/_5_]
    if {![[$reference getMaster] isSequential]} { error "ECO: $prefix/u_sync_request/_5_ is no register" }
    set reset [[eco_pin $reference RESET_B] getNet]
    set point [eco_center $reference]

    # Synchronizer, change detect and the three-cycle hold
    set stage1 [eco_new_net eco_${tag}_polarity_stage1]
    set level [eco_new_net eco_${tag}_polarity_level]
    set previous [eco_new_net eco_${tag}_polarity_previous]
    set hold0 [eco_new_net eco_${tag}_polarity_hold_0]
    set hold1 [eco_new_net eco_${tag}_polarity_hold_1]
    set flops {}
    lappend flops [eco_register eco_${tag}_polarity_sync_0 $point $registers $reset \
        [eco_net eco_lane_polarity_$lane] $stage1]
    set diode [eco_cell $::antenna_cell eco_${tag}_polarity_diode $point]
    eco_connect $diode A [eco_net eco_lane_polarity_$lane]
    lappend flops [eco_register eco_${tag}_polarity_sync_1 $point $registers $reset $stage1 $level]
    lappend flops [eco_register eco_${tag}_polarity_previous $point $registers $reset $level $previous]

    set change [eco_cell sg13g2_xor2_1 eco_${tag}_polarity_change $point]
    eco_connect $change A $level
    eco_connect $change B $previous
    eco_connect $change X [eco_new_net eco_${tag}_polarity_change]
    set next1 [eco_cell sg13g2_a21o_1 eco_${tag}_polarity_hold_next_1 $point]
    eco_connect $next1 A1 $hold1
    eco_connect $next1 A2 $hold0
    eco_connect $next1 B1 [eco_net eco_${tag}_polarity_change]
    eco_connect $next1 X [eco_new_net eco_${tag}_polarity_hold_next_1]
    set count [eco_cell sg13g2_nor2b_1 eco_${tag}_polarity_count $point]
    eco_connect $count A $hold0
    eco_connect $count B_N $hold1
    eco_connect $count Y [eco_new_net eco_${tag}_polarity_count]
    set next0 [eco_cell sg13g2_or2_1 eco_${tag}_polarity_hold_next_0 $point]
    eco_connect $next0 A [eco_net eco_${tag}_polarity_change]
    eco_connect $next0 B [eco_net eco_${tag}_polarity_count]
    eco_connect $next0 X [eco_new_net eco_${tag}_polarity_hold_next_0]
    lappend flops [eco_register eco_${tag}_polarity_hold_1 $point $registers $reset \
        [eco_net eco_${tag}_polarity_hold_next_1] $hold1]
    lappend flops [eco_register eco_${tag}_polarity_hold_0 $point $registers $reset \
        [eco_net eco_${tag}_polarity_hold_next_0] $hold0]
    set restart [eco_cell sg13g2_or2_1 eco_${tag}_polarity_restart $point]
    eco_connect $restart A $hold0
    eco_connect $restart B $hold1
    eco_connect $restart X [eco_new_net eco_${tag}_polarity_restart]

    # Restart of the code group sync: the one cell that takes the ILAS
    # sequence errors outside the monitor drives the sync's restart net
    set candidates {}
    foreach iterm [eco_loads [eco_net "$prefix/sequence_error\[1\]"]] {
        set name [[$iterm getInst] getName]
        if {![string match $prefix/u_* $name]} { lappend candidates [$iterm getInst] }
    }
    if {[llength $candidates] != 1} { error "ECO: $prefix restart gate not found ([llength $candidates] candidates)" }
    set gate [lindex $candidates 0]
    set driver [$gate findITerm Y]
    set sync_loads 0
    foreach iterm [eco_loads [$driver getNet]] {
        if {[string match $prefix/u_cgs/* [[$iterm getInst] getName]]} { incr sync_loads }
    }
    if {$sync_loads == 0} { error "ECO: [$gate getName] does not drive the code group sync" }
    set restart_net [[$driver getNet] getName]
    eco_insert $driver sg13g2_or2_1 eco_${tag}_cgs_restart B [eco_net eco_${tag}_polarity_restart]
    lappend lines "$prefix restart: [$gate getName] ([[$gate getMaster] getName]) drives $restart_net with $sync_loads code group sync loads, now through eco_${tag}_cgs_restart"

    # Line inversion behind each input buffer, fed by four buffers of the
    # synchronized bit
    set buffers {}
    foreach group {0 1 2 3} {
        set buffer [eco_cell sg13g2_buf_2 eco_${tag}_polarity_buffer_$group $point]
        eco_connect $buffer A $level
        eco_connect $buffer X [eco_new_net eco_${tag}_polarity_level_$group]
        lappend buffers $buffer
    }
    set sums_x {0 0 0 0}
    set sums_y {0 0 0 0}
    for {set bit 0} {$bit < 20} {incr bit} {
        set port [[block] findBTerm "rx_data_$lane\[$bit\]"]
        if {$port eq "NULL"} { error "ECO: no port rx_data_$lane\[$bit\]" }
        # Antenna diodes beside the pin are no loads here
        set loads {}
        foreach iterm [eco_loads [$port getNet]] {
            if {[[[$iterm getInst] getMaster] getName] ne $::antenna_cell} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { error "ECO: rx_data_$lane\[$bit\] has [llength $loads] loads, not its input buffer" }
        set input [[lindex $loads 0] getInst]
        set group [expr {$bit / 5}]

        # The gate stands among the word's loads, so that the input buffer
        # keeps driving the long wire from the pin as released
        set x 0
        set y 0
        set count 0
        foreach iterm [eco_loads [[eco_pin $input X] getNet]] {
            lassign [eco_center [$iterm getInst]] load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
        set cell [eco_insert [eco_pin $input X] sg13g2_xor2_1 eco_${tag}_line_data_$bit \
            B [eco_net eco_${tag}_polarity_level_$group]]
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
        $cell setLocation $x $y
        lset sums_x $group [expr {[lindex $sums_x $group] + $x}]
        lset sums_y $group [expr {[lindex $sums_y $group] + $y}]
    }
    foreach buffer $buffers sum_x $sums_x sum_y $sums_y {
        $buffer setLocation [expr {$sum_x / 5}] [expr {$sum_y / 5}]
    }
    lappend lines "$prefix line inversion: 20 XOR2 behind the input buffers, 4 buffers"
    set ::eco_lane_flops($lane) $flops
    set ::eco_lane_registers($lane) $registers
    return $lines
}

# ----------------------------------------------------------------------------
# Hooks of flow/lib/eco.tcl
# ----------------------------------------------------------------------------

proc eco_before_repair {} {
    global report_dir
    set handle [open [file join $report_dir eco_start_cells.txt] w]
    foreach inst [[block] getInsts] { puts $handle [$inst getName] }
    close $handle

    set ::eco_cells {}
    set ::eco_leaf_ungated [dict create]
    set ::eco_roots [dict create]
    set ::eco_chain_added [dict create]
    set lines [list "Lane polarity ECO, patched at the cut"]
    lappend lines {*}[eco_patch_registers]
    foreach lane {0 1} { lappend lines {*}[eco_patch_lane $lane] }

    # Chains by clock, as in the released report: 0 core_clk, 1 and 2 the lanes
    set core_registers {}
    foreach inst [[block] getInsts] {
        if {[string match u_regs/* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} { lappend core_registers $inst }
    }
    lappend lines [eco_join_chain 0 $::eco_core_flops $core_registers]
    foreach lane {0 1} {
        set lane_registers {}
        foreach inst $::eco_lane_registers($lane) {
            if {[$inst findITerm SCD] ne "NULL"} { lappend lane_registers $inst }
        }
        lappend lines [eco_join_chain [expr {$lane + 1}] $::eco_lane_flops($lane) $lane_registers]
    }
    eco_write_chains
    lappend lines "New cells of the patch: [llength $::eco_cells]"
    set ::eco_note [join $lines \n]
    puts $::eco_note
}

# Fill near the new and repaired cells is taken out, the new cells are
# legalized among the locked ones, and the fill that they leave free goes
# back under its own name
proc eco_before_placement {} {
    set window [to_dbu $::eco_fill_window]
    set fresh {}
    foreach inst [[block] getInsts] {
        if {![dict exists $::cells_before [$inst getName]]} { lappend fresh $inst }
    }
    set boxes [lmap inst $fresh {
        set box [$inst getBBox]
        list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]
    }]
    set taken {}
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend taken [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    detailed_placement

    # Each fill slot goes back under its own name where it is free, and the
    # free parts of the others get new fill cells. The final stage then
    # finds no gap, because the flow library's fill step breaks the name
    # table of this database once cells have been created here (about 800
    # instances were then not found by name, and before the diodes moved
    # out of the antenna rounds the database could not be read back).
    set widths {}
    foreach name $::fill_cells {
        set master [[ord::get_db] findMaster $name]
        lappend widths [list [$master getWidth] $master]
    }
    set widths [lsort -integer -decreasing -index 0 $widths]
    set restored 0
    set added 0
    foreach entry $taken {
        lassign $entry name master x y orient status
        set cell [[ord::get_db] findMaster $master]
        set x1 [expr {$x + [$cell getWidth]}]
        set y1 [expr {$y + [$cell getHeight]}]
        set used {}
        foreach inst $fresh {
            set box [$inst getBBox]
            if {[$box xMax] > $x && [$box xMin] < $x1 && [$box yMax] > $y && [$box yMin] < $y1} {
                lappend used [list [expr {max([$box xMin], $x)}] [expr {min([$box xMax], $x1)}]]
            }
        }
        if {![llength $used]} {
            set inst [odb::dbInst_create [block] $cell $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            incr restored
            continue
        }
        set start $x
        foreach span [concat [lsort -integer -index 0 $used] [list [list $x1 $x1]]] {
            lassign $span from to
            while {$start < $from} {
                foreach choice $widths {
                    lassign $choice width master
                    if {$start + $width <= $from} break
                }
                if {$start + $width > $from} { error "ECO: a gap of [expr {$from - $start}] units at $start $y fits no fill cell" }
                set inst [odb::dbInst_create [block] $master eco_fill_[incr added]]
                $inst setOrient $orient
                $inst setLocation $start $y
                $inst setPlacementStatus LOCKED
                incr start $width
            }
            set start [expr {max($start, $to)}]
        }
    }

    # The new cells and the fill stay where they are through the library's
    # own legalization, and the final stage frees them again
    foreach inst $fresh { $inst setPlacementStatus LOCKED }
    set note "Fill cells taken out near [llength $fresh] new cells: [llength $taken], put back: $restored, new fill cells in the gaps: $added"
    append ::eco_note \n $note
    puts $note
}
