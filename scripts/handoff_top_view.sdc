# ============================================================================
# handoff_top_view.sdc  Constraints of the top's timing views
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks at the ports
# ----------------------------------------------------------------------------
# A timing view keeps only arcs against clocks that enter at its ports, so
# core_clk and the forwarded clocks are not created here. Both device clocks
# pass the glitch-free multiplexer to every core_clk register, and the view
# gets the arcs of mode A on dev_clk_a and those of mode B on dev_clk_b.

create_clock -name dev_clk_a -period 7.272 [get_ports dev_clk_a]
create_clock -name dev_clk_b -period 10.0  [get_ports dev_clk_b]
create_clock -name aclk      -period 14.545 [get_ports aclk]
for {set lane 0} {$lane < 8} {incr lane} {
    create_clock -name rx_clk_$lane -period 14.545 [get_ports rx_clk_$lane]
}

# The device clocks are asynchronous, and only one of them drives core_clk
set_clock_groups -asynchronous -group dev_clk_a -group dev_clk_b

# ----------------------------------------------------------------------------
# Functional modes
# ----------------------------------------------------------------------------

# Test clocks, bypasses and scan shift are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation, as sign-off times the block
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# No port gets a driving cell, because write_timing_model would add the
# driver's delay to every arc of the view, and the chip's own timing adds
# it again. The arcs therefore count from a sharp edge at each pin.
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and aresetn are asynchronous and bounded inside the block, so the
# view carries no check for them.
set_false_path -from [get_ports {rst_n aresetn}]
