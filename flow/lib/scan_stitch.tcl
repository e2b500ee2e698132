# ============================================================================
# scan_stitch.tcl  Scan chain stitching after global placement
# ============================================================================

# Settings read by several procedures are global, because a hook script may
# be sourced inside a procedure.
set ::scan_lockup_master sg13g2_dllrq_1
set ::scan_tie_master    sg13g2_tiehi
set ::scan_clock_port    scan_clk
set ::scan_static_ports  {scan_clk test_mode scan_en}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc scan_input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

# Domain of a clock net, traced back through buffers, inverters and clock
# gates to a clock port or a test multiplexer. Behind a multiplexer the
# domain is the one clock port of its functional side. The glitch-free
# multiplexer of core_clk has two there, so that domain takes the name of
# the test multiplexer's output net.
proc scan_clock_domain {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set inputs [scan_input_pins $inst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }

    # Ports in the multiplexer's fan-in cone
    set ports {}
    set visited [dict create]
    set front [list $net]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach wire $front {
            if {[dict exists $visited [$wire getName]]} continue
            dict set visited [$wire getName] 1
            foreach bterm [$wire getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { lappend ports [$bterm getName] }
            }
            set driver [scan_net_driver $wire]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
            foreach iterm [scan_input_pins [$driver getInst]] {
                if {[$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set front $next
    }

    if {$::scan_clock_port ni $ports} { return "" }
    set functional {}
    foreach port [lsort -unique $ports] {
        if {$port ni $::scan_static_ports} { lappend functional $port }
    }
    if {[llength $functional] == 1} { return [lindex $functional 0] }
    return [$net getName]
}

# ----------------------------------------------------------------------------
# Register order
# ----------------------------------------------------------------------------

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal bands, alternating east and west. Bands of
# one to four times the mean spacing are tried in both vertical directions,
# and the shortest path from the entry point to the exit point is kept.
proc scan_order {insts entry exit} {
    set points [dict create]
    foreach inst $insts { dict set points $inst [scan_center $inst] }
    set xs [lmap inst $insts {lindex [dict get $points $inst] 0}]
    set ys [lmap inst $insts {lindex [dict get $points $inst] 1}]
    set y_min [tcl::mathfunc::min {*}$ys]
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y_min)}]
    set spacing [expr {sqrt($width * $height / [llength $insts])}]

    set best {}
    set best_length -1
    foreach factor {1.0 1.5 2.0 3.0 4.0} {
        set band_height [expr {max(1.0, $factor * $spacing)}]
        foreach upward {1 0} {
            foreach east_first {1 0} {
                set keyed {}
                foreach inst $insts {
                    lassign [dict get $points $inst] x y
                    set band [expr {int(($y - $y_min) / $band_height)}]
                    if {!$upward} { set band [expr {-$band}] }
                    set eastward [expr {($band % 2 == 0) == $east_first}]
                    lappend keyed [list $band [expr {$eastward ? $x : -$x}] $inst]
                }
                set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
                set order [lmap item $keyed {lindex $item 2}]

                set length 0
                set here $entry
                foreach inst $order {
                    set point [dict get $points $inst]
                    incr length [scan_distance $here $point]
                    set here $point
                }
                incr length [scan_distance $here $exit]
                if {$best_length < 0 || $length < $best_length} {
                    set best $order
                    set best_length $length
                }
            }
        }
    }
    return $best
}

# The first stage of a jrx_sync or jrx_reset_sync is the flop whose output
# reaches the other flop's D pin, through an inverter where the reset value
# is 1.
proc scan_first_stage {inst} {
    set module [$inst getModule]
    if {![regexp {^jrx_(reset_)?sync(\$|$)} [$module getName]]} { return 0 }
    set nets [list [[$inst findITerm Q] getNet]]
    for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {$cell eq $inst || [$cell getModule] ne $module} continue
                if {[[$load getMTerm] getName] eq "D"} { return 1 }
                if {[llength [scan_input_pins $cell]] != 1} continue
                foreach pin [$cell getITerms] {
                    if {[$pin isOutputSignal]} { lappend next [$pin getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}

# A run of one domain never ends on a synchronizer's first stage. Its
# output would leave for a port or another clock, and the crossing check
# fails a first stage that feeds anything but its second. The last other
# register is moved to the end instead.
proc scan_move_first_stage {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {![scan_first_stage $inst]} {
            return [concat [lreplace $order $index $index] [list $inst]]
        }
    }
    return $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# chains lists chain numbers with their clock domains in shift order, for
# example {0 core_clk 14 {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3}}, and defaults
# to the block's scan_chains. A chain whose scan_in port already reaches a
# partition is only reported.

proc scan_stitch {{chains {}} {report_file {}}} {
    if {$chains eq ""} { set chains $::scan_chains }
    if {$report_file eq ""} { set report_file [file join $::report_dir scan_chains.txt] }
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set lines {}
    set latches {}
    set faults {}

    # Chains to stitch and chains through partitions
    set chain_domains [dict create]
    foreach {chain domains} $chains {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
            lappend faults "chain $chain has no scan_in or scan_out port"
            continue
        }
        set loads [[$input getNet] getITerms]
        if {[llength $loads] == 0} {
            dict set chain_domains $chain $domains
            continue
        }
        set load [lindex $loads 0]
        set driver [scan_net_driver [$output getNet]]
        if {[llength $loads] != 1 || ![[[$load getInst] getMaster] isBlock]
            || $driver eq "NULL" || [$driver getInst] ne [$load getInst]} {
            lappend faults "chain $chain is already connected, but not through one partition"
            continue
        }
        set partition [[$load getInst] getName]
        lappend lines [list $chain [join $domains ,] - - \
            "$partition/[[$load getMTerm] getName]" "$partition/[[$driver getMTerm] getName]"]
    }

    set domain_chain [dict create]
    dict for {chain domains} $chain_domains {
        foreach domain $domains {
            if {[dict exists $domain_chain $domain]} {
                lappend faults "domain $domain is listed in chains [dict get $domain_chain $domain] and $chain"
            }
            dict set domain_chain $domain $chain
        }
    }

    # Scan flops by domain. The glitch-free multiplexer's registers on the
    # device clocks were left plain, so they are not found here. test_mode
    # holds them in reset in shift and the tester does not drive their
    # clocks, so a chain through them would not shift.
    set net_domain [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            lappend faults "[$inst getName] has no clock"
            continue
        }
        set key [$clock_net getName]
        if {![dict exists $net_domain $key]} {
            dict set net_domain $key [scan_clock_domain $clock_net]
        }
        set domain [dict get $net_domain $key]
        if {![dict exists $domain_chain $domain]} {
            lappend faults "[$inst getName] on clock '$domain' belongs to no chain"
            continue
        }
        dict lappend members $domain $inst
    }
    dict for {domain chain} $domain_chain {
        if {![dict exists $members $domain]} {
            lappend faults "chain $chain has no registers on $domain"
        }
    }

    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] { puts "Error: scan_stitch: $fault" }
        error "scan_stitch: [llength $faults] faults"
    }

    # Order and connect each chain
    set lockup [$db findMaster $::scan_lockup_master]
    set tie [$db findMaster $::scan_tie_master]
    dict for {chain domains} $chain_domains {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        set entry [scan_center $input]
        set previous_net [$input getNet]
        set previous_inst ""
        set length 0
        set wire 0
        set first ""

        for {set index 0} {$index < [llength $domains]} {incr index} {
            set domain [lindex $domains $index]
            set insts [dict get $members $domain]

            # Toward the middle of the next domain, or to scan_out
            if {$index + 1 < [llength $domains]} {
                set next [dict get $members [lindex $domains $index+1]]
                set x 0
                set y 0
                foreach inst $next {
                    lassign [scan_center $inst] inst_x inst_y
                    incr x $inst_x
                    incr y $inst_y
                }
                set exit [list [expr {$x / [llength $next]}] [expr {$y / [llength $next]}]]
            } else {
                set exit [scan_center $output]
            }
            set order [scan_move_first_stage [scan_order $insts $entry $exit]]

            # Lockup latch, open while the launching clock is low, so that
            # the next domain takes the bit on its own rising edge whatever
            # the skew between the two. It is placed at the launching flop.
            if {$previous_inst ne ""} {
                set name scan_lockup_${chain}_$index
                set latch [odb::dbInst_create $block $lockup $name]
                set high [odb::dbInst_create $block $tie ${name}_tie]
                set latch_out [odb::dbNet_create $block ${name}_q]
                set reset_net [odb::dbNet_create $block ${name}_reset]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm RESET_B] connect $reset_net
                [$latch findITerm Q] connect $latch_out
                [$high findITerm L_HI] connect $reset_net

                lassign [$previous_inst getLocation] x y
                set x [expr {$x + [[$previous_inst getMaster] getWidth]}]
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                $high setLocation [expr {$x + [$lockup getWidth]}] $y
                $high setPlacementStatus PLACED
                set previous_net $latch_out
                lappend latches [list $chain $name [lindex $domains $index-1] $domain]
            }

            foreach inst $order {
                set scan_data [$inst findITerm SCD]
                $scan_data disconnect
                $scan_data connect $previous_net
                [$inst findITerm SCE] connect $scan_enable
                set previous_net [[$inst findITerm Q] getNet]
                set previous_inst $inst
                incr wire [scan_distance $entry [scan_center $inst]]
                set entry [scan_center $inst]
                if {$first eq ""} { set first [$inst getName] }
                incr length
            }
        }

        # scan_out from the tie to the last register
        set tie_net [$output getNet]
        $output disconnect
        $output connect $previous_net
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
            if {[string match sg13g2_tie* [[$tie_cell getMaster] getName]]} {
                odb::dbInst_destroy $tie_cell
                odb::dbNet_destroy $tie_net
            }
        }
        incr wire [scan_distance $entry [scan_center $output]]
        lappend lines [list $chain [join $domains ,] $length [expr {$wire / $micron}] \
            $first [$previous_inst getName]]
    }

    if {[llength $latches]} { global_connect }

    # Report
    set layout "%-6s %-40s %7s %8s  %-50s %s"
    set handle [open $report_file w]
    puts $handle [format $layout chain clocks length wire_um first last]
    foreach line [lsort -integer -index 0 $lines] {
        puts $handle [format $layout {*}$line]
    }
    puts $handle ""
    puts $handle [format "%-6s %-24s %-12s %s" chain "lockup latch" from to]
    foreach latch $latches {
        puts $handle [format "%-6s %-24s %-12s %s" {*}$latch]
    }
    close $handle

    foreach line [lsort -integer -index 0 $lines] {
        puts [format "scan chain %2d  %-40s %6s registers %8s um" {*}[lrange $line 0 3]]
    }
    puts "scan lockup latches: [llength $latches]"
}
