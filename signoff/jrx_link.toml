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

# Scan ports in the functional modes. scan_en is held at 0 there, so scan_in
# reaches no register, and scan_out carries the last register of its chain.
# The top's scan wiring keeps 40% of the period, the core_clk chain's share
# being the tighter one.
[[timing.port]]
name = "scan_*"
modes = ["mode_a"]
input_ns = [0.0, 2.909]
output_ns = [0.0, 2.909]

[[timing.port]]
name = "scan_*"
modes = ["mode_b"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

# ----------------------------------------------------------------------------
# Clock-domain crossings (Divot-JRX Specification, sections 3.1, 3.2 and 3.5)
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["count_clear_toggle", "error_clear_toggle", "snapshot_toggle", "sync_request",
        "lane_config_match", "lane_cs_data", "lane_error_flags", "lane_frame_aligned",
        "lane_ilas_done", "lane_levels",
        "u_buffer_0.start_toggle", "u_buffer_0.write_pointer",
        "u_buffer_1.start_toggle", "u_buffer_1.write_pointer"]
reason = "toggles and levels between core_clk and the lane clocks pass two-flop synchronizers, and the buffer write pointers cross in Gray code (specification, sections 3.1 and 3.2)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_lane_reset_*.stage*", "u_handshake_reset_*.stage*"]
reason = "the raw reset clears each domain's reset synchronizers asynchronously and is released through them (specification, section 3.5)"

[[crossing]]
scheme = "synchroniser"
from = ["lane_polarity"]
reason = "each lane polarity bit of LINK_CTRL passes a two-flop synchronizer on its lane clock, and a change of the synchronized bit restarts the lane (interface, section 4.8)"

[[crossing]]
scheme = "reset"
from = ["lane_reset"]
reason = "a lane soft reset bit joins rst_n in front of the synchronizer of its lane, which releases it on the lane clock (specification, section 3.5)"

[[crossing]]
scheme = "static"
from = ["start_slot"]
to = ["u_buffer_0.write_address", "u_buffer_1.write_address"]
reason = "the start slot is held from the end of the synchronization request, and the lane takes it with the first ILAS frame at least 4 frames later (specification, section 3.2)"

[[crossing]]
scheme = "static"
from = ["expect_bid", "expect_did", "expect_lid"]
to = ["lane_config_match", "u_lane_0.u_monitor.config_seen", "u_lane_1.u_monitor.config_seen"]
reason = "EXPECT_ID is written while the link requests synchronization, long before the lanes compare the ILAS against it (specification, section 3.5)"

[[crossing]]
scheme = "qualified"
from = ["ilas_config", "snapshot_counts"]
to = ["reg_rdata"]
reason = "the ILAS octets are read once the synchronized ILAS done bit is 1, and the counter snapshots only while no snapshot runs, so neither changes while it is read (specification, section 3.5)"

# Directed runs of the model counterexamples and a sweep of the release
# window over lane clock and transmitter phases
[[extra_bench]]
top = "jrx_model_cases_tb"
files = ["rtl/jrx_axi_slave.sv",
         "rtl/jrx_clock_merge.sv",
         "rtl/jrx_clock_monitor.sv",
         "rtl/jrx_clock_mux.sv",
         "rtl/jrx_clock_reset.sv",
         "rtl/jrx_clock_switch.sv",
         "rtl/jrx_core_regs.sv",
         "rtl/jrx_counter_pipe.sv",
         "rtl/jrx_ddr_out.sv",
         "rtl/jrx_phy_capture.sv",
         "rtl/jrx_reg_request.sv",
         "rtl/jrx_reg_response.sv",
         "rtl/jrx_regif.sv",
         "rtl/jrx_sysref.sv",
         "rtl/jrx_top.sv",
         "tb/jrx_axi_master.sv",
         "tb/jrx_ddr_checker.sv",
         "tb/jrx_tx_lane.sv",
         "tests/jrx_model_cases_tb.sv"]
plusargs = ["+test=short_request", "+test=ilas_in_request", "+test=lost_r", "+test=false_comma",
            "+test=lap", "+test=window_edges", "+test=boundary", "+test=window_sweep"]
