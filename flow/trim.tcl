# ============================================================================
# trim.tcl : SRAM clock leads set again on the routed database
# ============================================================================

# The tree stage sets each SRAM branch's lead on placement parasitics, and
# routing moves it by up to a quarter nanosecond. This stage times the
# routed database on its global routes at the slow corner and brings each
# branch's lead to the aim by the delay cell ahead of the branch's last
# buffer: it resizes the cell, or puts one there, or, for a lead that is
# short, takes a step off the cell or resizes the delay cells of the pin
# registers' leaves, all of them or a share. Only the changed cells move,
# and only their nets are routed again. Hold repair then starts from here.
#
# Measured midway between early and late arrivals, a lead reads up to 0.05
# ns less than in the clock report, which takes late arrivals with the
# derates. A release that sets sram_trim_measure to "late" measures as the
# report does.

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
read_db $::env(LAYOUT_DIR)/5_route.odb
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/timing.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source $flow_dir/leads.tcl

set changed_any [trim_leads]
report_clock_slews trim

if {$changed_any} {
  filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
  global_connect
  detailed_route -output_drc $::env(LAYOUT_DIR)/5_trim_drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement

write_db  $::env(LAYOUT_DIR)/5_trim.odb
write_def $::env(LAYOUT_DIR)/5_trim.def
report_stage_timing trim
