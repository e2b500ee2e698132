# ============================================================================
# eco.tcl  Link partition settings for the routed repair
# ============================================================================

# One session holds the slow and the fast corner, since the partition has
# no generated clock
set eco_corners      {slow fast}
set eco_stages       {5_3_eco}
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

proc eco_before_repair {} {
    global eco_clock_slew eco_clock_sizes
    set ::eco_note [upsize_clock_drivers $eco_clock_slew $eco_clock_sizes]
}
