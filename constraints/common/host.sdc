# ============================================================================
# host.sdc : host port handshakes on clk_if
# ============================================================================

# Budgets count from the edge at the clock pad: the ports are
# system-synchronous, so the tree's insertion comes out of them
set host_clock   [list -clock clk_if]
set host_inputs  [get_ports {in_sor in_eob in_valid out_ready}]
set host_outputs [get_ports {in_ready out_last out_valid}]

set_input_delay  {*}$host_clock -min 2.0 $host_inputs
set_input_delay  {*}$host_clock -max 9.0 $host_inputs

# 12 ns clock-to-out
set_output_delay {*}$host_clock -min 0.0 $host_outputs
set_output_delay {*}$host_clock -max 8.0 $host_outputs
