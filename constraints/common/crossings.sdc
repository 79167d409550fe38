# ============================================================================
# crossings.sdc : bounds between the three functional clocks
# ============================================================================

# The clocks are asynchronous and every crossing ends in a two-flop
# synchronizer or is held behind one (Gray pointers, handshakes). Paths
# into each clock are bounded to one core period and have no hold check.
set_max_delay $delay_bound -ignore_clock_latency -from [get_clocks {clk_if pclk}]    -to [get_clocks clk_core]
set_max_delay $delay_bound -ignore_clock_latency -from [get_clocks {clk_core pclk}]  -to [get_clocks clk_if]
set_max_delay $delay_bound -ignore_clock_latency -from [get_clocks {clk_core clk_if}] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks {clk_if pclk}]    -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {clk_core pclk}]  -to [get_clocks clk_if]
set_false_path -hold -from [get_clocks {clk_core clk_if}] -to [get_clocks pclk]
