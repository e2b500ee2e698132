# ============================================================================
# jrx_top_lane_polarity.toml  Top level with the lane polarity ECO partitions
# ============================================================================

include = "signoff/jrx_top.limits.toml"
design = "designs/jrx_top_lane_polarity.json"
patience = 4

[files]
synth = "build/jrx_top/results/1_synth.v"
odb = "build/jrx_top_lane_polarity/6_final.odb"
gds = "build/jrx_top_lane_polarity/6_final.gds"

# The top is not rebuilt: its released routed database stands, and only the
# partition's views and layout are those of the ECO. The start is the DEF
# that the released top's final stage writes beside its database (and
# streams the released GDS from): sign-off refuses a start that is the
# final database file itself, which the ECO top's database is, byte for byte
[frozen]
start = "build/jrx_top/results/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the lane polarity ECO changes only the link partition, which the top takes as a hardened block"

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
lef = "build/jrx_link_lane_polarity/views/jrx_link.lef"
gds = "build/jrx_link_lane_polarity/results/6_final.gds"
lib = { slow = "build/jrx_link_lane_polarity/views/jrx_link_slow.lib", typical = "build/jrx_link_lane_polarity/views/jrx_link_typ.lib", fast = "build/jrx_link_lane_polarity/views/jrx_link_fast.lib" }
report = "build/signoff/jrx_link_lane_polarity/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched after global placement"

# The out_clk_N register of each DDR cluster is clocked later than the
# cluster's data registers, so that at the slow corner the forwarded clock
# reaches its pin 0.25 ns after the mean of its data pins: the window lets
# the clock edge follow the data by 0.95 ns at most (hold) and asks for at
# least -0.128 ns in mode A and +0.2 ns in mode B (setup, 3% uncertainty of
# out_clk), and OCV takes about 0.3 ns from each side.
[[timing.offset]]
name = ["u_ddr_out_0/_289_", "u_ddr_out_1/_289_", "u_ddr_out_2/_289_", "u_ddr_out_3/_289_"]
reason = "forwarded clock registers, clocked apart from their data registers to place the clock inside the DDR output window at the pins"

# Clock-domain crossings of the top
# Handshakes between aclk and core_clk, and the switch's enable and start
# flags, pass two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_clock_switch.started_a", "u_clock_reset.u_clock_switch.started_b",
        "u_regif.acknowledge", "u_regif.core_busy", "u_regif.request", "u_regif.u_clock_monitor.divider[1]"]
reason = "toggle and level handshakes between aclk and core_clk, the switch's start flags, and the clock monitor's divided dev_clk"

[[crossing]]
scheme = "synchroniser"
from = ["clock_active"]
to = ["u_clock_reset.u_clock_switch.u_enable_sync_b.stage1", "u_regif.u_axi_slave.u_active_sync.stage1"]
reason = "enable of the dev_clk_b branch, read as status in aclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_clock_switch.enable_a"]
to = ["u_clock_reset.u_clock_switch.u_enable_sync_a._5_"]
reason = "enable of the dev_clk_a branch, read as status in aclk"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["aresetn"]
reason = "aresetn is asserted asynchronously and released through two-flop reset synchronizers in aclk and dev_clk"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_clock_switch.select_applied", "u_regif.core_in_reset"]
reason = "the applied select clears the dev_clk_b request synchronizer while branch B is off and enters both request synchronizers, held 8 aclk cycles after each change; the core reset state is synchronized into aclk"

# Glitch-free multiplexer requests. Each request combines the applied
# select (aclk) with the other branch's enable, and both hold still while
# the request is taken: the select for 8 aclk cycles after each change,
# the enable until this branch answers. The clock switch netlist
# simulation covers the handover in both directions.
[[crossing]]
scheme = "other"
from = ["clock_active", "u_clock_reset.u_clock_switch.enable_a"]
to = ["u_clock_reset.u_clock_switch.u_request_sync_a._5_", "u_clock_reset.u_clock_switch.u_request_sync_b.stage1"]
reason = "cross-coupled requests of the glitch-free multiplexer into each branch's two-flop synchronizer; the inputs hold still while a request is taken"

# The watchdog clears the dev_clk_b enable only after 32 aclk cycles with
# no dev_clk_b edge, so the flip-flop is not clocked while its clear
# changes, and the clear is released while the flip-flop's input is low.
[[crossing]]
scheme = "other"
from = ["u_clock_reset.u_clock_switch.stall_b"]
to = ["clock_active"]
reason = "asynchronous clear of a stopped clock's enable (specification, section 3.7)"

# rst_n reaches the branch flip-flops of the multiplexer without a
# synchronizer, because at its release every flip-flop after the first
# synchronizer stage already holds its next value.
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "raw reset of the multiplexer's branches, whose next values equal their reset values at release (specification, section 3.7)"

# Register access data, held while its handshake is in flight
[[crossing]]
scheme = "qualified"
from = ["u_regif.request_wdata", "u_regif.request_address", "u_regif.request_write"]
reason = "write data, address and direction held from the request toggle until its acknowledge, taken in core_clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regif.response_data", "u_regif.response_error"]
reason = "read data and error held from the acknowledge toggle until the next request, taken in aclk after the synchronized acknowledge"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_14_1", "scan_lockup_14_2", "scan_lockup_14_3",
         "scan_lockup_15_1", "scan_lockup_15_2", "scan_lockup_15_3"]
reason = "lockup latches of the PHY capture chains, one at each change of lane clock; open while the launching clock is low, transparent to nothing outside shift"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only (interface specification, section 7.1), so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every write writes the whole word, and s_axi_wstrb and address bits [1:0] are ignored (interface specification, section 7.1)"

# ----------------------------------------------------------------------------
# Port budgets that the locked limits leave to the project
# ----------------------------------------------------------------------------
# Scan ports: in shift the tester's wiring gets 40% of the period of each
# chain's clock. In the functional modes no tester drives or captures them,
# so they keep 10% of the core_clk period.
[[timing.port]]
name = "scan_*"
modes = ["mode_a"]
input_ns = [0.0, 0.727]
output_ns = [0.0, 0.727]

[[timing.port]]
name = "scan_*"
modes = ["mode_b"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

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

# rst_n in shift: test_mode bypasses the synchronizers and the tester
# drives rst_n on scan_clk with 30% of the shift period
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 12.0]

# Forwarded clock pins in shift, where out_clk_N is no clock: the SYNC~
# budget on core_clk, as the SDC gives them in every mode
[[timing.port]]
name = "out_clk_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

# DDR data in shift: out_clk_N is not defined there, and the bus is timed
# on core_clk with the scan outputs' 40%
[[timing.port]]
name = "out_data_*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# The chip's core ring joins the TopMetal2 straps only at their east and
# west ends, so the grid is fed there and nowhere else. The straps are 6 um
# wide on a 60 um pitch per net, VDD from y = 61.34 um and VSS from 31.34 um.
[power]
sources.VDD = [
    ["TopMetal2", 1.0, 61.34], ["TopMetal2", 3195.0, 61.34],
    ["TopMetal2", 1.0, 121.34], ["TopMetal2", 3195.0, 121.34],
    ["TopMetal2", 1.0, 181.34], ["TopMetal2", 3195.0, 181.34],
    ["TopMetal2", 1.0, 241.34], ["TopMetal2", 3195.0, 241.34],
    ["TopMetal2", 1.0, 301.34], ["TopMetal2", 3195.0, 301.34],
    ["TopMetal2", 1.0, 361.34], ["TopMetal2", 3195.0, 361.34],
    ["TopMetal2", 1.0, 421.34], ["TopMetal2", 3195.0, 421.34],
    ["TopMetal2", 1.0, 481.34], ["TopMetal2", 3195.0, 481.34],
    ["TopMetal2", 1.0, 541.34], ["TopMetal2", 3195.0, 541.34],
    ["TopMetal2", 1.0, 601.34], ["TopMetal2", 3195.0, 601.34],
    ["TopMetal2", 1.0, 661.34], ["TopMetal2", 3195.0, 661.34],
    ["TopMetal2", 1.0, 721.34], ["TopMetal2", 3195.0, 721.34],
    ["TopMetal2", 1.0, 781.34], ["TopMetal2", 3195.0, 781.34],
    ["TopMetal2", 1.0, 841.34], ["TopMetal2", 3195.0, 841.34],
    ["TopMetal2", 1.0, 901.34], ["TopMetal2", 3195.0, 901.34],
    ["TopMetal2", 1.0, 961.34], ["TopMetal2", 3195.0, 961.34],
    ["TopMetal2", 1.0, 1021.34], ["TopMetal2", 3195.0, 1021.34],
    ["TopMetal2", 1.0, 1081.34], ["TopMetal2", 3195.0, 1081.34],
    ["TopMetal2", 1.0, 1141.34], ["TopMetal2", 3195.0, 1141.34],
    ["TopMetal2", 1.0, 1201.34], ["TopMetal2", 3195.0, 1201.34],
    ["TopMetal2", 1.0, 1261.34], ["TopMetal2", 3195.0, 1261.34]
]
sources.VSS = [
    ["TopMetal2", 1.0, 31.34], ["TopMetal2", 3195.0, 31.34],
    ["TopMetal2", 1.0, 91.34], ["TopMetal2", 3195.0, 91.34],
    ["TopMetal2", 1.0, 151.34], ["TopMetal2", 3195.0, 151.34],
    ["TopMetal2", 1.0, 211.34], ["TopMetal2", 3195.0, 211.34],
    ["TopMetal2", 1.0, 271.34], ["TopMetal2", 3195.0, 271.34],
    ["TopMetal2", 1.0, 331.34], ["TopMetal2", 3195.0, 331.34],
    ["TopMetal2", 1.0, 391.34], ["TopMetal2", 3195.0, 391.34],
    ["TopMetal2", 1.0, 451.34], ["TopMetal2", 3195.0, 451.34],
    ["TopMetal2", 1.0, 511.34], ["TopMetal2", 3195.0, 511.34],
    ["TopMetal2", 1.0, 571.34], ["TopMetal2", 3195.0, 571.34],
    ["TopMetal2", 1.0, 631.34], ["TopMetal2", 3195.0, 631.34],
    ["TopMetal2", 1.0, 691.34], ["TopMetal2", 3195.0, 691.34],
    ["TopMetal2", 1.0, 751.34], ["TopMetal2", 3195.0, 751.34],
    ["TopMetal2", 1.0, 811.34], ["TopMetal2", 3195.0, 811.34],
    ["TopMetal2", 1.0, 871.34], ["TopMetal2", 3195.0, 871.34],
    ["TopMetal2", 1.0, 931.34], ["TopMetal2", 3195.0, 931.34],
    ["TopMetal2", 1.0, 991.34], ["TopMetal2", 3195.0, 991.34],
    ["TopMetal2", 1.0, 1051.34], ["TopMetal2", 3195.0, 1051.34],
    ["TopMetal2", 1.0, 1111.34], ["TopMetal2", 3195.0, 1111.34],
    ["TopMetal2", 1.0, 1171.34], ["TopMetal2", 3195.0, 1171.34],
    ["TopMetal2", 1.0, 1231.34], ["TopMetal2", 3195.0, 1231.34]
]

# Directed runs of the model counterexamples and a sweep of the release
# window over lane clock and transmitter phases
[[extra_bench]]
top = "jrx_model_cases_tb"
files = ["build/lane_polarity/src/tb/jrx_axi_master.sv",
         "build/lane_polarity/src/tb/jrx_ddr_checker.sv",
         "build/lane_polarity/src/tb/jrx_tx_lane.sv",
         "build/lane_polarity/src/tests/jrx_model_cases_tb.sv"]
plusargs = ["+test=short_request", "+test=ilas_in_request", "+test=lost_r", "+test=false_comma",
            "+test=lap", "+test=window_edges", "+test=boundary", "+test=window_sweep"]
