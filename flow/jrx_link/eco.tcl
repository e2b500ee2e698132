# ============================================================================
# eco.tcl  Link partition settings for the routed repair
# ============================================================================

# One session holds the slow and the fast corner, since the partition has
# no generated clock
set eco_corners      {slow fast}
set eco_stages       {5_3_eco_skew 5_3_eco}
set eco_repairs      {design setup hold}

# Repair reads the same extraction as the final timing, so the margins
# only cover the rerouted nets
set eco_setup_margin 0.02
set eco_hold_margin  0.04
set eco_slew_margin  10
set eco_cap_margin   10

# Placement padding as in the repairs before routing
set eco_padding      [list $place_pad_left $place_pad_right]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# The split buffers of global route leave a few clock pins near the limit,
# and one monitor counter pin read 167 ps at the typical corner once routed
# (run link-12, limit 150 ps). Each clock net whose slowest sink passes
# eco_clock_slew at the slow corner gets the next buffer size on its
# driver, and the stage reroutes it with the other changes.
set eco_clock_slew  0.19
set eco_clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ----------------------------------------------------------------------------
# Lane clock skew
# ----------------------------------------------------------------------------
# The split buffers of global route leave a few monitor counter leaves of
# each lane clock up to 0.51 ns ahead of the lane's latest flip-flops across
# the levels (run link-so-14, target 0.5 ns), 0.48 ns in the partition
# alone. In the first pass, after the upsizing above has sped up some of
# the branches, the flip-flops of each clock net more than eco_skew_target
# ahead get one buffer of their own, one for each group of them within
# 150 um: a monitor counter leaf also reaches one flip-flop 340 um away, and
# one buffer for all of them left it 185 ps of clock slew at the typical
# corner (run link-so-18, limit 150 ps). Their new wires are only timed in
# the second pass, which repairs hold again.
set eco_skew_clocks  {rx_clk_0 rx_clk_1}
set eco_skew_target  0.42
set eco_skew_reserve 0.30
set eco_skew_cell    sg13g2_buf_2

proc eco_before_repair {} {
    global to eco_clock_slew eco_clock_sizes eco_skew_clocks eco_skew_target eco_skew_reserve eco_skew_cell
    set lines [list [upsize_clock_drivers $eco_clock_slew $eco_clock_sizes]]
    if {$to eq "5_3_eco_skew"} {
        lappend lines [delay_early_clock_leaves $eco_skew_clocks $eco_skew_target $eco_skew_reserve $eco_skew_cell]
    }
    set ::eco_note [join $lines \n]
}
