# ============================================================================
# place.tcl : placement, scan stitching and timing repair
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
read_db $::env(LAYOUT_DIR)/2_pdn.odb
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl

# ---- constraints and layers ------------------------------------------------

read_constraints $::env(SDC_FUNC)
check_macros
check_supplies
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---- global placement ------------------------------------------------------

# The scan tails are plain buffers that repair would remove, first while
# their inputs are tied and again once they end the chains. Holding the nets
# they drive keeps them; holding the cells would stop repair from buffering
# the chain ends that feed them.
set scan_tails [get_cells -hierarchical *u_scan_tail*]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $scan_tails -filter "direction == output"]]

# Timing weights the nets. In release 1.0 the placer's own buffering stays
# out of the netlist: it strung thousands of buffers along the reset nets,
# which repair after placement drives with far fewer. Without those buffers
# each timing pass sees the unrepaired slack and spreads the failing paths'
# nets, so a later release keeps them (place_keep_repair).
if {$place_keep_repair} {
  global_placement -timing_driven -routability_driven -density $place_density {*}$place_options
} else {
  global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
}

# ---- scan chains -----------------------------------------------------------

scan_stitch $scan_chains $::env(LAYOUT_DIR)/scan_chains.txt

# ---- repair and legalization -----------------------------------------------

# The test pins are constants in the functional constraints, and repair
# leaves the net of a constant port alone unless told, so their buffer
# trees are asked for.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_options
detailed_placement

check_placement
check_constrained {rst_core_n rst_if_n presetn u_procmon/osc_out}
estimate_parasitics -placement

# ---- reports ---------------------------------------------------------------

set timing_report $::env(LAYOUT_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} > $timing_report
report_checks -path_delay max -corner slow -format end -group_path_count 30 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
foreach corner {slow typ fast} {
  puts [format "place: worst setup slack %.3f ns at the %s corner" [worst_slack -max -corner $corner] $corner]
}
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 1 -endpoint_path_count 1
report_tns -digits 3
report_design_area

write_db      $::env(LAYOUT_DIR)/3_place.odb
write_def     $::env(LAYOUT_DIR)/3_place.def
write_verilog -remove_cells [list $bondpad_master] $::env(LAYOUT_DIR)/aubisque_placed.v
