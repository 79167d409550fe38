# ============================================================================
# clocks.sdc : clock pads, uncertainty and derates
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_if   -period $if_period   [get_ports clk_if]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

# Once the tree is built its delays count
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
