# ============================================================================
# async.sdc : reset pads and the process monitor output
# ============================================================================

set reset_pads [get_ports {rst_core_n rst_if_n presetn}]

# Reset pads are asynchronous: assertion clears at once and release passes
# a reset synchronizer (in test_mode they go straight to the registers).
# Their paths are bounded to one core period and have no hold check.
set_max_delay $delay_bound -ignore_clock_latency -from $reset_pads
set_false_path -hold -from $reset_pads

# The ring oscillator runs free and enters pclk through a two-flop
# synchronizer. Its path is bounded to one core period; as no clock
# launches it, it has no hold check to cut.
set_max_delay $delay_bound -ignore_clock_latency -from [get_pins u_procmon/osc_out]
