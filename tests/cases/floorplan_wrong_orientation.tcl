# ============================================================================
# floorplan_wrong_orientation.tcl  Settings with the lower buffer upright
# ============================================================================

# Read after the partition's own settings, the floorplan check must fail
set macro_plan {
    RM_IHPSG13_2P_256x16_c2_bm_bist  *buffer*   R0  lower_buffer
    RM_IHPSG13_2P_256x16_c2_bm_bist  *buffer*   R0  upper_buffer
    RM_IHPSG13_1P_256x32_c2_bm_bist  *          MX  sample_delay
}
