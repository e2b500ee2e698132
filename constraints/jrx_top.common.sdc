# ============================================================================
# jrx_top.common.sdc  Top level clocks, port budgets and crossings
# ============================================================================

# Leaf output pin that drives a net of the flat netlist
proc driver_pin {net} {
    return [get_pins -of_objects [get_nets $net] -filter "direction == output"]
}

# Loads of a net, where a clock is stopped
proc load_pins {nets} {
    return [get_pins -of_objects [get_nets $nets] -filter "direction == input"]
}

# ----------------------------------------------------------------------------
# Device clocks
# ----------------------------------------------------------------------------
# Both stay defined in every mode, because the glitch-free multiplexer's own
# synchronizers run on them, also in shift.

create_clock -name dev_clk_a -period 7.272 [get_ports dev_clk_a]
create_clock -name dev_clk_b -period 10.0  [get_ports dev_clk_b]

# ----------------------------------------------------------------------------
# core_clk, aclk and the lane clocks
# ----------------------------------------------------------------------------

if {$mode ne "shift"} {
    # core_clk is the glitch-free multiplexer's output (the gate that merges
    # both branches), synchronous with the selected device clock.
    set core_source [driver_pin u_clock_reset/device_clk]
    create_generated_clock -name core_clk -source [get_ports $device_clock] -master_clock $device_clock \
        -combinational $core_source
    # Past the multiplexer only core_clk runs. Both device clocks stop at its
    # loads, the selected one because core_clk replaces it and the other
    # because its branch is off in this mode.
    set_sense -type clock -stop_propagation -clocks [get_clocks {dev_clk_a dev_clk_b}] \
        [load_pins u_clock_reset/device_clk]

    create_clock -name aclk -period 14.545 [get_ports aclk]
    for {set lane 0} {$lane < 8} {incr lane} {
        create_clock -name rx_clk_$lane -period $lane_period [get_ports rx_clk_$lane]
    }
} else {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    # In shift each domain's clock is scan_clk at the output of its test
    # multiplexer, named as in the functional modes.
    set core_source [driver_pin core_clk]
    create_generated_clock -name core_clk -source [get_ports scan_clk] -combinational $core_source
    # aclk from its test multiplexer
    create_generated_clock -name aclk -source [get_ports scan_clk] -combinational [driver_pin aclk_muxed]
    # Each lane clock from its test multiplexer
    for {set lane 0} {$lane < 8} {incr lane} {
        create_generated_clock -name rx_clk_$lane -source [get_ports scan_clk] -combinational \
            [driver_pin "rx_clk\[$lane\]"]
    }
    # Past each test multiplexer only its own generated clock runs, so
    # scan_clk stops at the multiplexers' loads.
    set_sense -type clock -stop_propagation -clocks [get_clocks scan_clk] \
        [load_pins [list core_clk aclk_muxed {rx_clk[*]}]]
}

# Forwarded clocks, core_clk / 4 at each output cluster. In shift the DDR
# clusters only shift, and no FPGA captures the bus, so out_clk_N is left
# undefined there and out_data_N is timed on core_clk like a scan output.
if {$mode ne "shift"} {
    for {set link 0} {$link < 4} {incr link} {
        create_generated_clock -name out_clk_$link -source $core_source -master_clock core_clk \
            -divide_by 4 [get_ports out_clk_$link]
    }
}

# Generated clocks show no period until timing is updated, so every
# clock's period is listed here for its uncertainty and the bounds below.
set periods [dict create dev_clk_a 7.272 dev_clk_b 10.0 core_clk $core_period aclk $aclk_period]
for {set lane 0} {$lane < 8} {incr lane} { dict set periods rx_clk_$lane $lane_period }
if {$mode ne "shift"} {
    for {set link 0} {$link < 4} {incr link} { dict set periods out_clk_$link [expr {4 * $core_period}] }
} else {
    dict set periods scan_clk 40.0
}

# In shift every clock takes the shift clock's 3%, the device clocks too.
# A forwarded clock and its data leave core_clk registers one core period
# apart, so out_clk_N takes 3% of the core period, not of its own.
dict for {clock period} $periods {
    if {[string match out_clk_* $clock]} { set period $core_period }
    if {$mode eq "shift"} { set period [expr {max($period, 40.0)}] }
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

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# PHY lanes
# ----------------------------------------------------------------------------

# The PHY launches each lane word on rx_clk_N as it enters the block, so the
# budget counts from the rx_clk pin, and hold repair delays each word past
# the capture registers' insertion (specification, section 9.2). The flow's
# minimum is 0.2 ns below the PHY's 0.6 ns, so that hold repair on placement
# estimates leaves margin once the wires are extracted. In shift the lane
# words are scan-clocked inputs like any other, timed from the mean arrival.
set lane_minimum [expr {$mode eq "flow" ? 0.4 : 0.6}]
for {set lane 0} {$lane < 8} {incr lane} {
    set words [get_ports "rx_data_$lane\[*\]"]
    set launch [expr {$mode eq "shift" ? [at_mean_arrival rx_clk_$lane] : [list -clock rx_clk_$lane]}]
    set_input_delay {*}$launch -max 5.8 $words
    set_input_delay {*}$launch -min $lane_minimum $words
}

# ----------------------------------------------------------------------------
# SYSREF and SYNC~
# ----------------------------------------------------------------------------

# The PHY launches SYSREF on the device clock as it enters the block, so its
# budget counts from the device clock pin, the multiplexer's delay included.
# The sample register stays on the balanced core tree, and hold repair
# delays the input past the tree's insertion at every corner. The flow's
# minimum is 0.1 ns below the PHY's 0.4 ns. With 0.6 ns below, the slow
# corner kept 1.82 ns of hold and 0.83 ns of setup from the pin (run top-6),
# and 0.1 ns puts the arrival near the middle of the window there
# (specification, section 9.2).
set sysref_minimum [expr {$mode eq "flow" ? 0.3 : 0.4}]
set launch [expr {$mode eq "shift" ? [at_mean_arrival core_clk] : [list -clock core_clk]}]
set_input_delay {*}$launch -max 3.3 [get_ports sysref]
set_input_delay {*}$launch -min $sysref_minimum [get_ports sysref]
set_output_delay {*}[at_mean_arrival core_clk] -max 3.6 [get_ports sync_n_*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports sync_n_*]

# The forwarded clock pins get the SYNC~ budget on core_clk as well, so that
# the clock path itself is bounded and no output is left unconstrained.
set_output_delay {*}[at_mean_arrival core_clk] -max 3.6 [get_ports out_clk_*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports out_clk_*]

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}[at_mean_arrival aclk] -max 7.3 $axi_inputs
set_input_delay  {*}[at_mean_arrival aclk] -min 0.0 $axi_inputs
set_output_delay {*}[at_mean_arrival aclk] -max 6.5 $axi_outputs
set_output_delay {*}[at_mean_arrival aclk] -min 0.0 $axi_outputs

# ----------------------------------------------------------------------------
# DDR outputs
# ----------------------------------------------------------------------------
# Data is held against its forwarded clock's pin on both edges. The clock
# edge comes one core period after the data change, so 1.0 ns of skew
# leaves the window [-(T - 1.0), T - 1.0].

if {$mode ne "shift"} {
    set window [expr {$core_period - 1.0}]
    for {set link 0} {$link < 4} {incr link} {
        set bus [get_ports "out_data_$link\[*\]"]
        set_output_delay -clock out_clk_$link -max $window $bus
        set_output_delay -clock out_clk_$link -max $window -clock_fall -add_delay $bus
        set_output_delay -clock out_clk_$link -min [expr {-$window}] -add_delay $bus
        set_output_delay -clock out_clk_$link -min [expr {-$window}] -clock_fall -add_delay $bus
        # The data registers load only on the core edge between two out_clk
        # edges, which a testbench assertion checks, so hold is judged against
        # the out_clk edge one core cycle before the data change.
        set_multicycle_path -hold 1 -from [get_clocks core_clk] -to $bus
    }
} else {
    # Shift: the bus gets the scan outputs' 40% of the period on core_clk
    set share [expr {0.4 * $core_period}]
    set_output_delay {*}[at_mean_arrival core_clk] -max $share [get_ports {out_data_*[*]}]
    set_output_delay {*}[at_mean_arrival core_clk] -min 0.0    [get_ports {out_data_*[*]}]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 3n to 3n+2 run through link n on its core_clk and lane clocks,
# chain 12 on core_clk, 13 on aclk, and 14 and 15 through the PHY capture
# registers of lanes 0 to 3 and 4 to 7. In shift the scan wiring at the
# top gets 40% of the period on each side. In the functional modes scan_en
# is held low and no tester captures scan_out, so the ports keep only 10%,
# which bounds them without asking for the 3 mm run from the east
# partition to the west edge within a core period.
set scan_share [expr {$mode eq "shift" ? 0.4 : 0.1}]

# Each chain's clock where it enters and where it leaves. The PHY capture
# chains enter on the first lane clock of their group and leave on the last.
set chain_inputs  {}
set chain_outputs {}
for {set link 0} {$link < 4} {incr link} {
    set clocks [list core_clk rx_clk_[expr {2 * $link}] rx_clk_[expr {2 * $link + 1}]]
    lappend chain_inputs  {*}$clocks
    lappend chain_outputs {*}$clocks
}
lappend chain_inputs  core_clk aclk rx_clk_0 rx_clk_4
lappend chain_outputs core_clk aclk rx_clk_3 rx_clk_7

for {set chain 0} {$chain < 16} {incr chain} {
    set clock [lindex $chain_inputs $chain]
    set share [expr {$scan_share * [dict get $periods $clock]}]
    set_input_delay  {*}[at_mean_arrival $clock] -max $share [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}[at_mean_arrival $clock] -min 0.0    [get_ports "scan_in\[$chain\]"]
    set clock [lindex $chain_outputs $chain]
    set share [expr {$scan_share * [dict get $periods $clock]}]
    set_output_delay {*}[at_mean_arrival $clock] -max $share [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0    [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and aresetn are asynchronous. Each clears its synchronizers directly
# and is released through them, so it keeps a bound of one core period and
# has no hold check. The partitions take the raw reset and bound it inside,
# so their timing views carry no check for it.
if {$mode ne "shift"} {
    set_max_delay 7.272 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
    set_false_path -hold -from [get_ports {rst_n aresetn}]
} else {
    # Shift: test_mode bypasses the synchronizers, and the tester drives
    # rst_n as a scan_clk input with 30% of the shift period
    set_input_delay {*}[at_mean_arrival core_clk] -max 12.0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0  [get_ports rst_n]
    set_max_delay 7.272 -ignore_clock_latency -from [get_ports aresetn]
    set_false_path -hold -from [get_ports aresetn]
}

# ----------------------------------------------------------------------------
# Crossings between asynchronous clocks
# ----------------------------------------------------------------------------
# Every crossing goes through a synchronizer, a handshake or the glitch-free
# multiplexer's cross-coupled requests. Its delay is bounded to the shorter
# of the two periods, and the hold check against an arbitrary edge is
# dropped.
proc bound_crossing {from to} {
    global periods
    set limit [expr {min([dict get $periods $from], [dict get $periods $to])}]
    # Asynchronous crossing, bounded to the shorter period
    set_max_delay $limit -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # Asynchronous crossing, no hold relation
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Requests and enables of the glitch-free multiplexer
bound_crossing dev_clk_a dev_clk_b
bound_crossing dev_clk_b dev_clk_a
bound_crossing aclk dev_clk_a
bound_crossing aclk dev_clk_b
bound_crossing dev_clk_a aclk
bound_crossing dev_clk_b aclk
# Switch completion into core_clk from each branch that is not its source
foreach source $other_clocks {
    bound_crossing $source core_clk
}
# Register handshake and clock activity between aclk and core_clk
bound_crossing aclk core_clk
bound_crossing core_clk aclk
