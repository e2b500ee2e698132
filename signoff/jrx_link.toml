# ============================================================================
# jrx_link.toml  Sign-off configuration of the link partition
# ============================================================================

include = "signoff/jrx_link.limits.toml"
design = "designs/jrx_link.json"

[files]
synth = "build/jrx_link/results/1_synth.v"
odb = "build/jrx_link/results/6_final.odb"
gds = "build/jrx_link/results/6_final.gds"

# Timing modes
[[mode]]
name = "mode_a"
sdc = ["constraints/jrx_link.mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/jrx_link.mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jrx_link.shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's
# ----------------------------------------------------------------------------
# Every core_clk port is registered at the partition edge; the top keeps 70%
# of the period for its register, wiring and the skew between the levels.
[[timing.port]]
name = "reg_*"
modes = ["mode_a"]
input_ns = [0.0, 5.09]
output_ns = [0.0, 5.09]

[[timing.port]]
name = "lmfc_*"
modes = ["mode_a"]
input_ns = [0.0, 5.09]

[[timing.port]]
name = "frame_*"
modes = ["mode_a"]
output_ns = [0.0, 5.09]

[[timing.port]]
name = "sync_req"
modes = ["mode_a"]
output_ns = [0.0, 5.09]

[[timing.port]]
name = "reg_*"
modes = ["mode_b"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "lmfc_*"
modes = ["mode_b"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "frame_*"
modes = ["mode_b"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "sync_req"
modes = ["mode_b"]
output_ns = [0.0, 7.0]

# PHY words come from the top's capture registers under the lane pins
[[timing.port]]
name = "rx_data_*"
modes = ["mode_a"]
input_ns = [0.0, 4.364]

[[timing.port]]
name = "rx_data_*"
modes = ["mode_b"]
input_ns = [0.0, 6.0]

# Shift: the same shares of the 40 ns shift period
[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 28.0]
output_ns = [0.0, 28.0]

[[timing.port]]
name = "lmfc_*"
modes = ["shift"]
input_ns = [0.0, 28.0]

[[timing.port]]
name = "frame_*"
modes = ["shift"]
output_ns = [0.0, 28.0]

[[timing.port]]
name = "sync_req"
modes = ["shift"]
output_ns = [0.0, 28.0]

[[timing.port]]
name = "rx_data_*"
modes = ["shift"]
input_ns = [0.0, 12.0]

# Scan wiring of the top: 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
