# ============================================================================
# route.tcl : global route, antenna repair, decap and detailed route
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
read_db $::env(LAYOUT_DIR)/4_cts.odb
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/timing.tcl

read_modes
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ============================================================================
# Placeholder antenna diodes
# ============================================================================

# The process-monitor placeholder holds no transistors, so no check sees the
# gates of the real monitor behind its inputs. Each input that the core
# drives gets a diode beside its pin, which protects those gates whatever
# area the real cell presents.
set db     [ord::get_db]
set block  [ord::get_db_block]
set diode  [$db findMaster sg13g2_antennanp]
set dbu    [$block getDbUnitsPerMicron]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "aubisque_procmon"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set cell [odb::dbInst_create $block $diode procmon_diode_[[$iterm getMTerm] getName]]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr diodes
  }
}
if {$diodes == 0} {
  error "route: the process-monitor placeholder has no driven input"
}

# The router's antenna check reads an SRAM input's own metal and gate from
# the view but not the way sign-off weighs the driver, and passed a
# 260 um Metal2 run into an address pin that sign-off found at a ratio of
# 222. An SRAM input whose driver stands farther than the reach below gets
# a diode beside the pin as well.
set sram_diodes 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set far 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      lassign [$other getAvgXY] ok x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $sram_diode_reach * $dbu} {
        set far 1
      }
    }
    if {!$far} continue
    set cell [odb::dbInst_create $block $diode sram_diode_$sram_diodes]
    $cell setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr sram_diodes
  }
}
global_connect
detailed_placement
puts "route: $diodes antenna diodes at the placeholder's inputs, $sram_diodes at SRAM inputs with far drivers"

# ============================================================================
# Global route
# ============================================================================

# Metal2 carries the pin access of the rows, so it keeps most of its tracks
# free for the detailed router.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $::env(LAYOUT_DIR)/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# ---- antennas --------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $antenna_margin
detailed_placement
check_antennas

# ---- repair on global routes -----------------------------------------------

global_route -start_incremental
estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options

# Where set, the SRAM leads are trimmed here as well, so that hold repair
# sees the leads that the trim stage will keep rather than the tree stage's.
if {$route_lead_trim} {
  detailed_placement
  global_route -end_incremental
  source $flow_dir/leads.tcl
  trim_leads
  global_route -start_incremental
  estimate_parasitics -global_routing
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LAYOUT_DIR)/5_congestion_repaired.rpt \
  {*}[expr {$route_area_report ? "-verbose" : ""}]

estimate_parasitics -global_routing
report_stage_timing repaired_global_route

# ============================================================================
# Decap and detailed route
# ============================================================================

# Decap and fill go in before the router, which then keeps its wires clear
# of the decap cells' Metal1. The largest cell that fits is taken first, so
# fill cells stand only in gaps too narrow for decap.
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
global_connect
check_placement

detailed_route -output_drc $::env(LAYOUT_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(LAYOUT_DIR)/5_route_antennas.rpt

write_db  $::env(LAYOUT_DIR)/5_route.odb
write_def $::env(LAYOUT_DIR)/5_route.def

# The extractor refuses the pad-side port nets, whose pins only overlap, so
# the stage is timed on the global routes.
estimate_parasitics -global_routing
report_stage_timing route
