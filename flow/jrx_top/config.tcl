# ============================================================================
# config.tcl  Top level settings by flow stage
# ============================================================================

# Design
set design_name      jrx_top
set sram_masters     {}
set hard_blocks      {jrx_link}
set flow_sdc         constraints/jrx_top.flow.sdc
set mode_sdc         {mode_a constraints/jrx_top.mode_a.sdc
                      mode_b constraints/jrx_top.mode_b.sdc
                      shift  constraints/jrx_top.shift.sdc}

# Synthesis
set synth_period_ps      7272
set synth_abc_script     abc_area.script
set synth_clock_gate     {sg13g2_slgcp_1 GATE:CLK:GCLK}
set synth_gate_test_pin  SCE
set synth_gate_min_flops 8
set synth_dont_use       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

# Floorplan
# The four partitions (760 x 1,035 um each) stand in lane order along the
# south edge over the PHY:
#   width   10 + 60 west column + 4 x 760 + 3 x 25 channels + 10 = 3,185 um,
#           3,196 um once the core and the partitions sit on the 0.48 um
#           site grid (channels of 24.96 um)
#   height  3,196 / 2.5 = 1,278 um for 2.5:1, so with a 10 um margin and the
#           30 um south strip the north strip is 1,278 - 10 - 30 - 1,035
#           - 10 = 193 um
set die_width        3196.0
set die_height       1278.0
set core_margin      10.0
set west_column      60.0
set south_strip      30.0
set channel_width    25.0
set macro_halo       2.0
set partition_plan   {u_link_0 u_link_1 u_link_2 u_link_3}
set corner_modules   {u_sysref u_clock_reset/u_clock_switch u_clock_reset/u_core_clock_mux}
set corner_height    250.0

# Pins
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set corner_pins      {dev_clk_a dev_clk_b sysref}
set corner_window    120.0

# Scan
# Chains 0 to 11 pass through the partitions and are only reported. The
# PHY capture chains cross four lane clocks each, with a lockup latch at
# every change.
set scan_chains      {0 core_clk 1 rx_clk_0 2 rx_clk_1 3 core_clk 4 rx_clk_2 5 rx_clk_3
                      6 core_clk 7 rx_clk_4 8 rx_clk_5 9 core_clk 10 rx_clk_6 11 rx_clk_7
                      12 core_clk 13 aclk
                      14 {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3}
                      15 {rx_clk_4 rx_clk_5 rx_clk_6 rx_clk_7}}
set scan_gate_enable test_mode
set scan_exclude_clocks {dev_clk_a dev_clk_b}

# Power grid
set supply_pins      {VDD {^VDD$} VSS {^VSS$}}
set grid_rail_layer  Metal1
set grid_top_layer   TopMetal1
set grid_top_width   2.2
set grid_top_pitch   75.6
set grid_top_offset  13.6
set grid_power_layer TopMetal2
set grid_power_width 6.0
set grid_power_pitch 60.0
set grid_power_offset 20.0

# Routing layers
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Placement
set place_density    0.60
set place_pad_left   1
set place_pad_right  1
set place_timing_driven 0
set place_routability_driven 1

# Placement repair. The kit's 2.5 ns slew limit lets one small gate drive
# half a millimetre of wire, so long wires are buffered and slews held
# well inside it.
set repair_max_wire_length 400
set repair_slew_margin     40
set repair_cap_margin      20

# Cells that no repair or tree step may choose
set flow_dont_use    {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock trees. The kit's fanout limit of 8 binds the clock nets too, so
# every leaf cluster holds at most 8 sinks. Buffers stand 200 um apart on
# the long branches, which took the H-tree from 4.07 to 3.85 ns and the
# partitions' branch from 4.95 to 3.51 ns against 100 um.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_8
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200
set cts_delay_buffer     sg13g2_buf_2
set cts_long_delay       sg13g2_dlygate4sd3_1
set cts_forward_offset   0.1
set pin_delay_cells      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
set cts_west_lead        0.0
# The H-tree aims cts_main_lead before the partitions' registers. Balanced
# to the view's insertion with no lead, the top's mean came 0.16 ns after
# the partitions' and core_clk skew was 0.894 ns (run top-6). With 0.33 ns
# the top's mean came 0.29 ns before them and skew was 0.688 ns, set by the
# top's earliest register, but the DDR outputs, timed from the mean arrival
# in shift, then changed 68 ps early at the fast corner (run top-7). At
# 0.15 ns the partitions' own spread sets the skew, and shift keeps hold.
set cts_main_lead        0.15

# The device clocks get a tree of their own too, for the synchronizers of
# the glitch-free multiplexer that they clock directly.
set cts_clock_nets       {core_clk aclk_muxed rx_clk[0] rx_clk[1] rx_clk[2] rx_clk[3]
                          rx_clk[4] rx_clk[5] rx_clk[6] rx_clk[7] dev_clk_a dev_clk_b}

# Repair after the tree, one corner per session. Routing took 68 ps from
# the fast-corner hold of one scan path repaired with 50 ps in hand (run
# top-so-2), so hold keeps 80 ps.
set repair_setup_margin  0.2
set repair_hold_margin   0.08

# Global route. Metal2 carries most pin access, and TopMetal1 is shared
# with the partitions' straps.
set route_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.3}
# No setup margin at global route: the DDR outputs, whose clock is the data,
# sit within 0.13 ns of their window by construction, and repair can't
# improve them.
set route_setup_margin   0.0

# Antennas and fill
set antenna_cell         sg13g2_antennanp
set antenna_ratio_margin 30
set antenna_iterations   5
# OpenROAD's checker reads up to 11% less than the kit's stricter deck on
# the same net (185.8 against 206.5 at an SRAM data input), and its ratio
# margin leaves the cumulative rules alone. The routed antenna rounds
# therefore hold every metal to 170 in place of 200.
set antenna_route_ratio  170
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
