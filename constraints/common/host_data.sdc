# ============================================================================
# host_data.sdc : host data buses on clk_if
# ============================================================================

# Budgets count from the edge at the clock pad: the ports are
# system-synchronous, so the tree's insertion comes out of them
set data_clock [list -clock clk_if]

set_input_delay  {*}$data_clock -min 2.0 [get_ports {in_data[*]}]
set_input_delay  {*}$data_clock -max 9.0 [get_ports {in_data[*]}]

# 12 ns clock-to-out
set_output_delay {*}$data_clock -min 0.0 [get_ports {out_data[*]}]
set_output_delay {*}$data_clock -max 8.0 [get_ports {out_data[*]}]
