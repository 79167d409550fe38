# ============================================================================
# eco.tcl : repair rounds on the routed design
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
read_db $::env(ROUTED_DB)
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/timing.tcl

read_modes
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Misses left on the routed design: setup and hold below zero in any scene,
# and slew, capacitance and fanout over their limits
proc misses {} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set electrical 0
  foreach line [split $limits \n] {
    if {[regexp {VIOLATED} $line] && ![regexp {u_pad_\S+/pad} $line]} {
      incr electrical
    }
  }
  list $setup $hold $electrical
}

# ============================================================================
# Rounds
# ============================================================================

# Each round changes only the cells that repair adds or resizes: the rest
# are locked while the legalizer runs, and the router goes on from the
# wires that the changes leave.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  estimate_parasitics -global_routing
  lassign [misses] setup hold electrical
  puts [format "eco: round %d starts at setup %.3f ns, hold %.3f ns, %d limit violations" $round $setup $hold $electrical]
  if {$setup >= 0 && $hold >= $eco_hold_margin && $electrical == 0} {
    puts "eco: nothing to repair"
    break
  }

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  repair_design -case_ports
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $eco_hold_margin

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
  global_connect
  detailed_route -output_drc $::env(LAYOUT_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

check_placement
check_antennas -report_file $::env(LAYOUT_DIR)/6_eco_antennas.rpt

write_db  $::env(LAYOUT_DIR)/6_eco.odb
write_def $::env(LAYOUT_DIR)/6_eco.def

estimate_parasitics -global_routing
report_stage_timing eco
