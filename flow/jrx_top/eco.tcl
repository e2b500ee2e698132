# ============================================================================
# eco.tcl  Top level settings for the routed repair
# ============================================================================

source [file join [file dirname [info script]] corner.tcl]

# One corner per session, as for the tree repair: slew, setup and hold at
# the slow corner, then hold at the fast corner
set eco_corners      [list $::env(CORNER)]
set eco_stages       {5_3_eco_slow 5_3_eco}
set eco_repairs      [expr {$::env(CORNER) eq "slow" ? {design setup hold} : {hold}}]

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

proc eco_before_repair {} {
    global kept_objects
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
    set ::eco_note "Kept from repair: [llength $kept_objects] cells and nets of the DDR outputs"
    if {$::env(CORNER) eq "slow"} {
        append ::eco_note "\n" [upsize_clock_drivers $::eco_clock_slew $::eco_clock_sizes 1]
    }
    puts $::eco_note
}

proc eco_after_repair {} {
    global kept_objects
    foreach object $kept_objects { $object setDoNotTouch 0 }
}

proc eco_before_placement {} {
    hold_corner_cells
}
