# ============================================================================
# flat_pins.sdc  sysref and rx_data timed from their clock pins
# ============================================================================

# Read after the top's functional mode constraints, which set device_clock,
# lane_period and periods. Those constraints already give both inputs a
# delay referenced to the registers' mean clock arrival, which OpenSTA can
# neither replace nor unset. Each input therefore gets a second delay, on a
# virtual copy of its clock. A virtual clock has no latency, so its edge is
# the edge at the pin, and the capture register sees the real clock with
# its whole insertion.

# ----------------------------------------------------------------------------
# sysref on the device clock pin
# ----------------------------------------------------------------------------

create_clock -name pin_$device_clock -period [dict get $periods $device_clock]
set_input_delay -clock pin_$device_clock -max 3.3 -add_delay [get_ports sysref]
set_input_delay -clock pin_$device_clock -min 0.4 -add_delay [get_ports sysref]

# ----------------------------------------------------------------------------
# rx_data_N on the rx_clk_N pin
# ----------------------------------------------------------------------------

for {set lane 0} {$lane < 8} {incr lane} {
    set words [get_ports "rx_data_$lane\[*\]"]
    create_clock -name pin_rx_clk_$lane -period $lane_period
    set_input_delay -clock pin_rx_clk_$lane -max 5.8 -add_delay $words
    set_input_delay -clock pin_rx_clk_$lane -min 0.6 -add_delay $words
}
