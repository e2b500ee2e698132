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

proc eco_before_repair {} {
    global kept_objects
    # Clock changes first, while the DDR registers are free
    set clock_lines {}
    if {$::eco_first} {
        lappend clock_lines [upsize_clock_drivers $::eco_clock_slew $::eco_clock_sizes 1]
        lappend clock_lines [delay_ddr_clock_leaves $::eco_ddr_clusters $::eco_ddr_delay_cell]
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
