# ============================================================================
# eco.tcl  Top level settings for the routed repair
# ============================================================================

source [file join [file dirname [info script]] corner.tcl]

# One corner per session, as for the tree repair: slew, setup and hold at
# the slow corner, then hold at the fast corner, then hold at the slow
# corner once more. The first session's hold buffers are timed on wires
# that are only estimated until the reroute, and one partition output into
# a DDR register came out of it at -0.017 ns (run release-5, from +0.042 ns
# before the reroute).
set eco_corners      [list $::env(CORNER)]
set eco_stages       {5_3_eco_slow 5_3_eco_fast 5_3_eco}
set eco_first        [expr {$::env(TO_STAGE) eq "5_3_eco_slow"}]
set eco_repairs      [expr {$eco_first ? {design setup hold} : {hold}}]

set eco_setup_margin 0.02
set eco_hold_margin  0.04
set eco_slew_margin  10
set eco_cap_margin   10

# Clock pins near the slew limit. Three out_clk registers 1 mm apart share
# one leaf net, and their clock pins read up to 160 ps at the typical
# corner once routed (run top-7, limit 150 ps). The slow session gives each
# clock net whose slowest sink passes eco_clock_slew the next buffer size
# on its driver. Only register clock pins count, because the long branches
# from the multiplexer drive buffers and their roots stay where they are.
set eco_clock_slew   0.19
set eco_clock_sizes  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# No padding once the tree exists (see cts.tcl)
set eco_padding      {0 0}

# test_mode's case analysis is lifted while nets are repaired (see
# cts_repair.tcl)
set eco_unheld_ports {test_mode}

# ----------------------------------------------------------------------------
# DDR outputs
# ----------------------------------------------------------------------------
# The window of a DDR output is set by its forwarded clock's offset, not by
# the cells on its path. Every net and cell from the output pin back to the
# first register is kept from repair.

set kept_objects {}

# ----------------------------------------------------------------------------
# DDR clusters on the core clock tree
# ----------------------------------------------------------------------------
# The H-tree reaches the top's registers cts_main_lead ahead of the
# partitions' at the slow corner, but the lead grows at the fast corner,
# where the top's buffered branches speed up more than the partitions'
# trees: in run release-2 the DDR registers arrived 0.07 ns ahead of the
# partitions' mean at the slow corner and 0.17 ns at the fast corner. In
# shift their outputs are timed from the flat design's mean arrival, and
# out_data_2 missed hold by 0.020 ns at the fast corner. The slow session
# therefore puts one buffer of eco_ddr_delay_cell ahead of the DDR
# registers on every clock net, by cluster (the cell alone takes about
# 0.20 ns slow and 0.10 ns fast; the leaf drivers lose those loads, so the
# registers move less). All registers of a cluster, out_clk_N's with its
# data, are delayed alike, and at the slow corner the latest DDR register
# stays ahead of the latest core_clk register, so insertion and skew keep
# their figures. In a trial on the release-2 databases the DDR registers
# came 0.06 ns later at the fast corner, and the shift hold of out_data_2
# went from -0.020 to +0.029 ns. The buffers carry one to eight registers
# each, so their delays differ a little: data minus clock at the pins moved
# by up to 0.08 ns at the slow corner (-0.470 to +0.031 ns against -0.394 to
# -0.032 ns), still 0.48 ns inside the window at least.
set eco_ddr_clusters   {u_ddr_out_0 u_ddr_out_1 u_ddr_out_2 u_ddr_out_3}
set eco_ddr_delay_cell sg13g2_buf_2

# Puts a buffer of cell ahead of the registers of each cluster on each
# clock net, at their mean location, so that a leaf shared by two clusters
# gets a buffer near each, and returns a line for the record.
proc delay_ddr_clock_leaves {clusters cell} {
    set loads [dict create]
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        # Registers behind a cluster's clock gate are delayed on their own
        # leaves, and the gate itself is left as it is
        if {[$inst findITerm GCLK] ne "NULL"} continue
        set cluster [lindex [split [$inst getName] /] 0]
        if {$cluster ni $clusters} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "DDR register [$inst getName] has no clock net" }
        dict lappend loads [list [[$iterm getNet] getName] $cluster] $iterm
    }
    if {[dict size $loads] == 0} { error "no registers found in $clusters" }
    set count 0
    set index 0
    dict for {key iterms} $loads {
        set name [lindex $key 0]
        set x 0
        set y 0
        set pins {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found load_x load_y
            incr x $load_x
            incr y $load_y
            lappend pins [get_full_name [get_pins "[[$iterm getInst] getName]/CLK"]]
        }
        set location [list [to_um [expr {$x / [llength $iterms]}]] [to_um [expr {$y / [llength $iterms]}]]]
        insert_buffer -net $name -load_pins $pins -buffer_cell $cell -location $location \
            -buffer_name ddr_clock_delay_$index -net_name ddr_clock_delay_net_$index
        incr index
        incr count [llength $iterms]
    }
    return "DDR clock leaves delayed: $index buffers of $cell ahead of $count registers"
}

# ----------------------------------------------------------------------------
# Partition branch on routed wires
# ----------------------------------------------------------------------------
# The tree is balanced on placement estimates, which make the long H-tree
# wires to the partitions far slower than they route. In run release-6 the
# partition pins came 3.55 ns after the tree was built and 2.33 ns once
# routed, while a DDR register moved only from 4.91 to 4.12 ns, so the
# partitions' registers arrived about 0.45 ns ahead of the top's and the
# core_clk skew across the levels read 1.000 ns (limit 0.8 ns). Routed, the
# two middle pins also came about 0.2 ns after the outer ones, because the
# delay cells that the tree put ahead of them are no longer needed.
#
# The slow session therefore first takes out each pin delay cell whose
# removal narrows the spread of the four pins, then tries each cell of
# eco_partition_root_cells as the branch's root buffer and keeps the one
# with the least skew over the top's registers and the partitions'
# registers, which the view's clock tree paths place behind each pin. Only
# masters are swapped during the trial, so it is timed on extracted wires.
# A pin whose delay cell goes is taken at that cell's input.
set eco_partition_root       partition_clock_root
set eco_partition_root_cells {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1
                              sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Shortest and longest clock tree path behind a partition pin in its slow
# view (ns)
proc view_tree_paths {pin_name} {
    set handle [open [abstract_path [lindex $::hard_blocks 0] _slow.lib]]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { error "pin $pin_name not found in the partition's slow view" }
    set times {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
            error "no $type for $pin_name in the partition's slow view"
        }
        lappend times $value
    }
    return $times
}

# core_clk arrival of every register clock pin and partition pin (ns)
proc core_clock_latencies {} {
    sta::worst_slack_cmd max
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        dict set times [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e9}]
    }
    return $times
}

# Earliest and latest core_clk register over both levels (ns). savings
# gives the time that each partition pin loses with its delay cell taken out.
proc core_clock_range {tree_paths savings} {
    lassign $tree_paths shortest longest
    set registers {}
    dict for {name time} [core_clock_latencies] {
        if {[dict exists $savings $name]} {
            set time [expr {$time - [dict get $savings $name]}]
            lappend registers [expr {$time + $shortest}] [expr {$time + $longest}]
        } else {
            lappend registers $time
        }
    }
    return [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
}

proc pin_delay_cell {partition} {
    return [[block] findInst partition_pin_delay_${partition}_0]
}

# Takes a pin delay cell out, with its net
proc remove_pin_delay {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc balance_partition_branch {root_name cells} {
    set root [[block] findInst $root_name]
    if {$root eq "NULL"} { error "partition branch root $root_name not found" }
    set tree_paths [view_tree_paths core_clk]
    set lines {}

    # Pin delay cells
    set partitions [lmap inst [macro_instances] {$inst getName}]
    set latencies [core_clock_latencies]
    set delays [dict create]
    foreach partition $partitions {
        set buffer [pin_delay_cell $partition]
        if {$buffer eq "NULL"} continue
        dict set delays $partition/core_clk [expr {[get_property [get_pins $partition/core_clk] arrival_max_rise]
            - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    }
    set pins [dict keys $delays]
    set best_spread ""
    for {set subset 0} {$subset < (1 << [llength $pins])} {incr subset} {
        set savings {}
        set taken {}
        foreach pin $pins {
            if {($subset >> [lsearch -exact $pins $pin]) & 1} {
                dict set savings $pin [dict get $delays $pin]
                lappend taken [file dirname $pin]
            }
        }
        set times {}
        foreach partition $partitions {
            set pin $partition/core_clk
            set saving [expr {[dict exists $savings $pin] ? [dict get $savings $pin] : 0.0}]
            dict set savings $pin $saving
            lappend times [expr {[dict get $latencies $pin] - $saving}]
        }
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        lappend lines [format "  pin spread %.3f ns with delay cells taken out at: %s" $spread \
            [expr {[llength $taken] ? [join $taken ", "] : "none"}]]
        if {$best_spread eq "" || $spread < $best_spread - 0.005} {
            set best_spread $spread
            set best_savings $savings
            set dropped $taken
        }
    }

    # Root buffer
    set before [[$root getMaster] getName]
    set trials {}
    foreach cell $cells {
        $root swapMaster [[ord::get_db] findMaster $cell]
        lassign [core_clock_range $tree_paths $best_savings] earliest latest
        lappend trials [list [expr {$latest - $earliest}] $cell $earliest $latest]
        lappend lines [format "  root %-22s skew %.3f ns (%.3f to %.3f ns)" $cell [expr {$latest - $earliest}] $earliest $latest]
    }
    set best [lindex [lsort -real -index 0 [lsort -index 1 $trials]] 0]
    $root swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    foreach partition $dropped { remove_pin_delay [pin_delay_cell $partition] }
    return [join [concat [list [format "Partition branch: pin delay cells taken out at %s, pin spread %.3f ns, root %s (was %s), core_clk skew %.3f ns" \
        [expr {[llength $dropped] ? [join $dropped ", "] : "none"}] $best_spread [lindex $best 1] $before [lindex $best 0]]] $lines] \n]
}

proc eco_before_repair {} {
    global kept_objects
    # Clock changes first, while the DDR registers are free
    set clock_lines {}
    if {$::eco_first} {
        lappend clock_lines [upsize_clock_drivers $::eco_clock_slew $::eco_clock_sizes 1]
        lappend clock_lines [delay_ddr_clock_leaves $::eco_ddr_clusters $::eco_ddr_delay_cell]
        lappend clock_lines [balance_partition_branch $::eco_partition_root $::eco_partition_root_cells]
    }
    foreach bterm [[block] getBTerms] {
        if {![string match out_data_* [$bterm getName]] && ![string match out_clk_* [$bterm getName]]} continue
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            lappend kept_objects $net
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL"} break
            lappend kept_objects $driver
            set inputs [lmap iterm [$driver getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
        }
    }
    set kept_objects [lmap object [lsort -unique $kept_objects] {
        if {[$object isDoNotTouch]} continue
        set object
    }]
    foreach object $kept_objects { $object setDoNotTouch 1 }
    set ::eco_note [join [list "Kept from repair: [llength $kept_objects] cells and nets of the DDR outputs" {*}$clock_lines] \n]
    puts $::eco_note
}

proc eco_after_repair {} {
    global kept_objects
    foreach object $kept_objects { $object setDoNotTouch 0 }
}

proc eco_before_placement {} {
    hold_corner_cells
}
