# ============================================================================
# ddr_clock_late.tcl  Forwarded clocks 1.5 ns late at their pins
# ============================================================================

# The wire from each out_clk_N output buffer to its pin takes 1.5 ns in
# place of its extracted delay, which puts the clock about 2 ns after its
# data and outside the skew window
for {set link 0} {$link < 4} {incr link} {
    set driver [get_pins -of_objects [get_nets out_clk_$link] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to [get_ports out_clk_$link] 1.5
}
