# jrx_link: the link partition's limits, from the Divot-JRX requirements
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                     # twice the partition's estimate of 12,000

[limits]
ir_drop_pct = 1.5                 # half of the 3% static drop; the top spends the rest

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # the partition's grid and block pins

# Clocks: mode A
[[timing.clock]]
name = "core_clk"
modes = ["mode_a"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.218]

[[timing.clock]]
name = "rx_clk_*"
modes = ["mode_a"]
period_ns = 14.545
uncertainty_ns = [0.05, 0.436]

# Clocks: mode B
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
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline frozen at RTL freeze: 760 x 1,035 um, core at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 786600
