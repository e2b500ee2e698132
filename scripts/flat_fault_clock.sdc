# ============================================================================
# flat_fault_clock.sdc  Fault input: link 3's lane clock tree made slow
# ============================================================================

# The buffers of the rx_clk_0 tree inside u_link_3, which carries the top's
# rx_clk_6, are timed twice as slow, early and late, so that the
# partition's lane registers arrive about 1 ns after the top's capture
# registers
set tree [get_cells u_link_3/clkbuf_*rx_clk_0*]
set_timing_derate -cell_delay -early 2.0 $tree
set_timing_derate -cell_delay -late  2.0 $tree
