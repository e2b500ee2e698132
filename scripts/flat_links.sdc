# ============================================================================
# flat_links.sdc  Partition crossings restated on the flat design
# ============================================================================

# Read after the top's mode constraints, which set core_period. Link N
# carries the top's lane clocks rx_clk_2N and rx_clk_2N+1, and no path of
# the top itself runs between core_clk and a lane clock, so the
# partition's clock-to-clock bounds keep their meaning at the top.

# ----------------------------------------------------------------------------
# Lane clocks and core_clk
# ----------------------------------------------------------------------------
# Every crossing goes through a synchronizer or a Gray-coded pointer, as in
# the partition's own constraints, so its delay is bounded to one core
# period and the hold check against an arbitrary edge is dropped.

for {set lane 0} {$lane < 8} {incr lane} {
    set lane_clock [get_clocks rx_clk_$lane]
    # Asynchronous crossing, bounded to one core period
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock
    set_max_delay $core_period -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk]
    # Asynchronous crossing, no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to $lane_clock
    set_false_path -hold -from $lane_clock -to [get_clocks core_clk]
}
