# ============================================================================
# config.tcl  Link partition settings by flow stage
# ============================================================================

# Design
set design_name      jrx_link
set sram_masters     {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set hard_blocks      {}
set flow_sdc         constraints/jrx_link.flow.sdc
set mode_sdc         {mode_a constraints/jrx_link.mode_a.sdc
                      mode_b constraints/jrx_link.mode_b.sdc
                      shift  constraints/jrx_link.shift.sdc}

# Synthesis
set synth_period_ps      7272
set synth_abc_script     abc_area.script
set synth_clock_gate     {sg13g2_slgcp_1 GATE:CLK:GCLK}
set synth_gate_test_pin  SCE
set synth_gate_min_flops 8
set synth_dont_use       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

# Floorplan
# Outline from the globally placed partition with scan flops, before the
# tree and repairs:
#   cells 232,880 um2 + SRAMs 164,530 um2 = 397,410 um2
#   core at 53%: 397,410 / 0.53 = 749,830 um2
#   core height 1,013.04 um (268 rows, which hold the SRAM stack and bands)
#   core width 749,830 / 1,013.04 = 740.2 um, die 740.2 + 2 x 10 = 760 um
set die_width        760.0
set die_height       1035.0
set core_margin      10.0
set edge_channel     30.0
set macro_halo       10.0
set target_util      53.0
set util_band        5.0

# Macros from the south: master, instance pattern, orientation, role. The
# SRAM pins are all on the bottom edge, so MX turns them up.
set macro_plan {
    RM_IHPSG13_2P_256x16_c2_bm_bist  *buffer*   MX  lower_buffer
    RM_IHPSG13_2P_256x16_c2_bm_bist  *buffer*   R0  upper_buffer
    RM_IHPSG13_1P_256x32_c2_bm_bist  *          MX  sample_delay
}

# Band heights between the macros, bottom to top (um). The lane band holds
# both lane receivers (about 137,000 um2 of the placed cells) at about 60%
# across the core width: 137,000 / (740 x 0.6) = 309 um, taken as 330 um
# for the lanes' share of the repairs. What is left above
# the SRAM stack, 1,013 - 330 - 137 - 100 - 137 - 40 - 119 = 150 um, is the
# north band with the output registers and the link registers.
set lane_band        330.0
set buffer_band      100.0
set delay_gap        40.0

# Pins
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set clock_pin_window 20.0

# Scan
set scan_chains      {0 core_clk 1 rx_clk_0 2 rx_clk_1}
set scan_gate_enable test_mode
set scan_exclude_clocks {}

# Power grid
set supply_pins      {VDD {^VDD$ ^VDD!$ ^VDDARRAY!$} VSS {^VSS$ ^VSS!$}}
set grid_rail_layer  Metal1
set grid_macro_layer Metal5
set grid_top_layer   TopMetal1
set grid_top_width   2.2
set grid_top_pitch   75.6
set grid_top_offset  13.6
set grid_macro_width 2.0
set grid_macro_pitch 20.0
set grid_macro_offset 10.0

# Routing layers
set min_routing_layer Metal2
set max_routing_layer Metal5

# Placement. Timing-driven placement keeps the register read path in one
# place. Without it, that path's gates landed in three bands on both sides
# of the SRAM column and missed setup by 0.34 ns once routed.
set place_density    0.60
set place_pad_left   1
set place_pad_right  1
set place_timing_driven 1
set place_routability_driven 1

# Placement repair. The kit's 2.5 ns slew limit lets one small gate drive
# half a millimetre of wire, so long wires are buffered and slews held
# well inside it.
set repair_max_wire_length 400
set repair_slew_margin     40
set repair_cap_margin      20

# Cells that no repair or tree step may choose
set flow_dont_use    {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Clock tree. The kit's fanout limit of 8 binds the clock nets too, so
# every leaf cluster holds at most 8 sinks.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_8
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100

# Worst clock slew on the global routes at the slow corner. Sign-off allows
# 150 ps at the typical corner, which is about 210 ps at the slow one. At
# 180 ps one clock pin read 174 ps at the typical corner once routed (run
# link-so-7), so nets are split from 160 ps.
set clock_slew_limit     0.16

# Repair after the tree, at the slow and the fast corner together. The
# setup margin covers the routed detours that the placement estimate can't
# see. Hold keeps 100 ps: one scan path repaired to 50 ps at global route
# read -39 ps at the fast corner once routed and extracted (run link-so-6).
set repair_corners       {slow fast}
set repair_setup_margin  0.2
set repair_hold_margin   0.10

# Global route. Metal2 carries most pin access, so it keeps most of its
# capacity free for the detailed router. Repair on the global routes keeps
# a setup margin, because the extracted wires read up to 0.2 ns slower.
set route_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_setup_margin   0.2

# Antennas and fill. Decap cells break rule M1.b, so the rows are filled
# with plain fill cells.
set antenna_cell         sg13g2_antennanp
set antenna_ratio_margin 30
set antenna_iterations   5
# OpenROAD's checker reads up to 11% less than the kit's stricter deck on
# the same net (185.8 against 206.5 at an SRAM data input), and its ratio
# margin leaves the cumulative rules alone. The routed antenna rounds
# therefore hold every metal to 170 in place of 200.
set antenna_route_ratio  170
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
