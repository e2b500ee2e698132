# ============================================================================
# jrx_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/jrx_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jrx_top/results/1_synth.v"
odb = "build/jrx_top/results/6_final.odb"
gds = "build/jrx_top/results/6_final.gds"

# Timing modes
[[mode]]
name = "mode_a"
sdc = ["constraints/jrx_top.mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/jrx_top.mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jrx_top.shift.sdc"]

# Memories inside the partitions
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Hardened link partition
[[macro]]
name = "jrx_link"
lef = "build/jrx_link/views/jrx_link.lef"
gds = "build/jrx_link/results/6_final.gds"
lib = { slow = "build/jrx_link/views/jrx_link_slow.lib", typical = "build/jrx_link/views/jrx_link_typ.lib", fast = "build/jrx_link/views/jrx_link_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets that the locked limits leave to the project
# ----------------------------------------------------------------------------
# Scan ports: the tester's wiring gets 40% of the period of each chain's
# clock (core_clk, or a lane clock at twice the core period).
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

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Functional ports in shift keep their functional budgets
[[timing.port]]
name = "rx_data_*"
modes = ["shift"]
input_ns = [0.6, 5.8]

[[timing.port]]
name = "sysref"
modes = ["shift"]
input_ns = [0.4, 3.3]

[[timing.port]]
name = "sync_n_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 6.5]

# DDR data in shift: one 40 ns core period less the 1.0 ns skew
[[timing.port]]
name = "out_data_*"
modes = ["shift"]
output_ns = [-39.0, 39.0]
