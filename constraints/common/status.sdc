# ============================================================================
# status.sdc : memory BIST result pins
# ============================================================================

# The flags rise once at the end of the test and are read while they stand
# still, and the specification gives them no budget. They are bounded to one
# core period from their clk_core registers.
set_max_delay $delay_bound -ignore_clock_latency -to [get_ports {mbist_done mbist_fail}]
