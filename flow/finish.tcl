# ============================================================================
# finish.tcl : decap and fill check, final database and reports
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
read_db $::env(FINISH_DB)
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/timing.tcl

read_modes
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Decap and fill
# ============================================================================

# Free sites of the rows outside the placement blockages
proc free_sites {} {
  set block [ord::get_db_block]
  set blocked {}
  foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
  }
  set sites 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    foreach area $blocked {
      if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      incr sites [$row getSiteCount]
    }
  }
  set width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_SPACER CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} continue
    incr sites [expr {-[$master getWidth] / $width}]
  }
  return $sites
}

# Every gap took decap or fill before the last route. One left here would
# take them now and get its wires checked again by the router.
set gaps [free_sites]
if {$gaps > 0} {
  puts "finish: $gaps free sites before fill"
  filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
  global_connect
  detailed_route -output_drc $::env(LAYOUT_DIR)/final_drc.rpt -droute_end_iter 64 -verbose 1
}

array set fillers {decap 0 fill 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $decap_cells} {
    incr fillers(decap)
  } elseif {$master in $fill_cells} {
    incr fillers(fill)
  }
}
puts "finish: $fillers(decap) decap cells, $fillers(fill) fill cells, [free_sites] free sites left"

check_placement
check_antennas -report_file $::env(LAYOUT_DIR)/final_antennas.rpt

# ============================================================================
# Outputs
# ============================================================================

set physical_only [list $bondpad_master {*}$decap_cells {*}$fill_cells sg13g2_antennanp]

write_db      $::env(LAYOUT_DIR)/final.odb
write_def     $::env(LAYOUT_DIR)/final.def
write_verilog -remove_cells [list $bondpad_master] $::env(LAYOUT_DIR)/final.v
write_verilog -remove_cells $physical_only $::env(LAYOUT_DIR)/final_logic.v

# ---- spare clusters --------------------------------------------------------

set out [open $::env(LAYOUT_DIR)/spare_clusters.csv w]
puts $out "cluster,x_um,y_um,cells"
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set xs {}
  set ys {}
  set names {}
  foreach inst [dict get $clusters $cluster] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend names [$inst getName]
  }
  puts $out [format "%s,%.2f,%.2f,%s" $cluster [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [join [lsort $names] " "]]
}
close $out
puts "finish: [dict size $clusters] spare clusters written"

# ---- timing ----------------------------------------------------------------

estimate_parasitics -global_routing
report_stage_timing final
report_sram_leads final
report_port_clocks final

set summary [open $::env(LAYOUT_DIR)/final_timing.rpt w]
dict for {mode corners} $mode_scenes {
  dict for {corner scene} $corners {
    puts $summary [format "%-5s %-4s setup %7.3f ns  TNS %8.3f  hold %7.3f ns  TNS %8.3f" $mode $corner \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}
close $summary
foreach scene {slow fast shift_slow shift_fast bist_slow bist_fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 >> $::env(LAYOUT_DIR)/final_paths.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 >> $::env(LAYOUT_DIR)/final_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(LAYOUT_DIR)/final_paths.rpt
report_clock_skew
report_design_area
