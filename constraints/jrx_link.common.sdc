# ============================================================================
# jrx_link.common.sdc  Link partition clocks, port budgets and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk_0 -period $lane_period [get_ports rx_clk_0]
create_clock -name rx_clk_1 -period $lane_period [get_ports rx_clk_1]

foreach clock {core_clk rx_clk_0 rx_clk_1} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set clock_ports [get_ports {core_clk rx_clk_0 rx_clk_1}]
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs -no_clocks]
# The clock ports get no driving cell while the timing view is written,
# because write_timing_model would add the driver to every arc of the view.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 $clock_ports
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk interface
# ----------------------------------------------------------------------------
# Every core_clk port is registered at the partition edge, so each port path
# runs from a register of one level to a register of the other. The top keeps
# 70% of the period (its clock to output or setup, its wiring and the skew
# between the levels), and the partition keeps 30% for the pin to register
# wiring, less the 3% setup uncertainty:
#   mode A   0.7 x 7.272 = 5.090 ns outside, 2.182 - 0.218 = 1.963 ns inside
#   mode B   0.7 x 10.0  = 7.000 ns outside, 3.000 - 0.300 = 2.700 ns inside
# Hold across the boundary is closed on the flat design, so the minimum
# delays only ask that data changes after the mean clock edge.

set core_share [expr {0.7 * $core_period}]
set core_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] lmfc_frame[*] lmfc_phase lmfc_valid}]
set core_outputs [get_ports {reg_ack reg_rdata[*] frame_data[*] frame_valid sync_req}]

set_input_delay  {*}[at_mean_arrival core_clk] -max $core_share $core_inputs
set_input_delay  {*}[at_mean_arrival core_clk] -min 0.0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max $core_share $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $core_outputs

# ----------------------------------------------------------------------------
# rx_clk_0 and rx_clk_1 interface
# ----------------------------------------------------------------------------
# The PHY words come from the top's capture registers in the strip right
# under the lane pins, so the top needs only its clock to output and a short
# wire: 30% of the lane period (4.364 ns in mode A, 6.000 ns in mode B).

set lane_share [expr {0.3 * $lane_period}]
foreach lane {0 1} {
    set words [get_ports "rx_data_${lane}\[*\]"]
    set_input_delay {*}[at_mean_arrival rx_clk_$lane] -max $lane_share $words
    set_input_delay {*}[at_mean_arrival rx_clk_$lane] -min 0.0 $words
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chain 0 runs on core_clk and chains 1 and 2 on the lane clocks. The top's
# scan wiring gets 40% of the period on each side.

foreach {chain clock} {0 core_clk 1 rx_clk_0 2 rx_clk_1} {
    set scan_share [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay  {*}[at_mean_arrival $clock] -max $scan_share [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -max $scan_share [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is the raw asynchronous reset. It clears the synchronizers directly
# and is released through them, so it keeps a bound of one core period and
# has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between the lane clocks and core_clk
# ----------------------------------------------------------------------------
# The lane clocks are asynchronous to core_clk. Every crossing goes through a
# synchronizer or a Gray-coded pointer, so its delay is bounded to one core
# period, the shorter clock, and the hold check against an arbitrary edge is
# dropped.
foreach lane {rx_clk_0 rx_clk_1} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks $lane] -to [get_clocks core_clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane]
}
