# ============================================================================
# apb.sdc : APB slave on pclk
# ============================================================================

# Budgets count from the edge at the clock pad: the ports are
# system-synchronous, so the tree's insertion comes out of them
set apb_clock   [list -clock pclk]
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]

set_input_delay  {*}$apb_clock -min 0.0  $apb_inputs
set_input_delay  {*}$apb_clock -max 18.0 $apb_inputs

# 20 ns clock-to-out
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs
set_output_delay {*}$apb_clock -max 20.0 $apb_outputs
