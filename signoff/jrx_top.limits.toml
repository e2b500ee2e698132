# jrx_top: the top level's limits, from the Divot-JRX requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 18000                     # twice the top's own estimate of 9,000

[limits]
ir_drop_pct = 1.5                 # half of the 3% static drop; each partition spends the rest

[routing]
top_layer = "TopMetal1"           # signals up to TopMetal1
top_supply_layer = "TopMetal2"    # power straps

# Clocks: mode A
[[timing.clock]]
name = "dev_clk_a"
modes = ["mode_a"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "core_clk"
modes = ["mode_a"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "dev_clk_b"
modes = ["mode_a"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "rx_clk_*"
modes = ["mode_a"]
period_ns = 14.545
uncertainty_ns = [0.05, 0.436]

[[timing.clock]]
name = "aclk"
modes = ["mode_a"]
period_ns = 14.545
uncertainty_ns = [0.05, 0.436]

# The forwarded clock and its data leave core_clk registers one core period
# apart, so the setup uncertainty between them is 3% of the core period,
# not of the out_clk period
[[timing.clock]]
name = "out_clk_*"
modes = ["mode_a"]
period_ns = 29.09
uncertainty_ns = [0.05, 0.218]

# Clocks: mode B
[[timing.clock]]
name = "dev_clk_a"
modes = ["mode_b"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "dev_clk_b"
modes = ["mode_b"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "core_clk"
modes = ["mode_b"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "rx_clk_*"
modes = ["mode_b"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "aclk"
modes = ["mode_b"]
period_ns = 14.545
uncertainty_ns = [0.05, 0.436]

[[timing.clock]]
name = "out_clk_*"
modes = ["mode_b"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Other clocks of the functional modes take their master's period
[[timing.clock]]
name = "*"
modes = ["mode_a"]
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "*"
modes = ["mode_b"]
uncertainty_ns = [0.05, 0.30]

# Clocks: scan shift
[[timing.clock]]
name = "out_clk_*"
modes = ["shift"]
period_ns = 160.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PHY lanes, launched by the PHY on rx_clk_N as it enters the block
[[timing.port]]
name = "rx_data_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.6, 5.8]
against = "pin"

# SYSREF, launched by the PHY on the device clock as it enters the block
[[timing.port]]
name = "sysref"
modes = ["mode_a", "mode_b"]
input_ns = [0.4, 3.3]
against = "pin"

# SYNC~
[[timing.port]]
name = "sync_n_*"
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 3.6]

# AXI4-Lite
[[timing.port]]
name = "s_axi_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 6.5]

# DDR data against its forwarded clock's pin; the clock edge lies one core
# period after the data edge, so 1.0 ns of skew leaves [-(T - 1.0), T - 1.0]
[[timing.port]]
name = "out_data_*"
modes = ["mode_a"]
output_ns = [-6.272, 6.272]
against = "pin"
both_edges = true

[[timing.port]]
name = "out_data_*"
modes = ["mode_b"]
output_ns = [-9.0, 9.0]
against = "pin"
both_edges = true

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Measured by the top-level testbench
[[goal]]
figure = "bench_link_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_release_to_pin_cycles"
max = 16

[[goal]]
figure = "bench_resync_spread_cycles"
max = 0

# Outline frozen at RTL freeze: 3,196 x 1,278 um, four partitions at 53%
# utilization in lane order along the south edge, near 2.5:1
[[goal]]
figure = "die_area_um2"
max = 4084488
