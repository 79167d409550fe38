# ============================================================================
# hold.tcl : hold repair round on extracted parasitics
# ============================================================================

# The routed repair rounds time the design on global routes, which read
# a long pad net's wire (pwdata[0] into the APB block) 0.35 ns slower than
# extraction does, and so hid a hold miss there. This round reads the
# parasitics that sign-off extracted from the repaired database, delays
# each endpoint still under the margin, and routes only the nets that the
# new cells cut.

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
read_db $::env(LAYOUT_DIR)/6_eco.odb
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/timing.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Scenes of every mode and corner, each timed on its corner's parasitics
array set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set ::clock_tree_built 1
set_mode func
read_constraints $::env(SDC_FUNC)
set scenes {slow typ fast}
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(HOLD_PARASITICS)/$corner_names($corner).spef
  read_spef -name extracted_$corner $::env(HOLD_PARASITICS)/$corner_names($corner).spef
}
foreach mode {shift bist} {
  read_sdc -mode $mode [file dirname $::env(SDC_FUNC)]/$mode.sdc
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::corner_liberty($corner) -spef extracted_$corner
    lappend scenes ${mode}_$corner
  }
}

proc report_scenes {stage} {
  foreach scene $::scenes {
    puts [format "%s: %-22s setup %7.3f ns, hold %7.3f ns" $stage $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
report_scenes extracted
report_clock_slews extracted

proc worst_slack_pin {pin} {
  set worst 1e9
  foreach scene $::scenes {
    set path [find_timing_paths -path_delay min -scene $scene -to [get_pins $pin]]
    if {[llength $path]} {
      set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
    }
  }
  return $worst
}

set block [ord::get_db_block]
set db    [ord::get_db]

# Endpoints under the margin in any scene, each with its worst slack
proc short_endpoints {} {
  set found {}
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $::spef_hold_margin] {
      set pin   [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
        dict set found $pin $slack
      }
    }
  }
  return $found
}

# Repair on the whole design put a buffer on a thousand endpoints that
# extraction clears, so each short endpoint alone gets a delay cell ahead
# of its pin, made larger while it stays short.
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set short [short_endpoints]
puts "hold: [dict size $short] endpoints under [format %.3f $spef_hold_margin] ns on extracted parasitics"

if {[dict size $short]} {
  remove_fillers
  global_route -start_incremental
  set added {}
  set index 0
  dict for {pin slack} $short {
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin] \
      -buffer_name hold_extracted_$index -net_name hold_extracted_${index}_net
    set cell [$block findInst hold_extracted_$index]
    if {$cell eq "NULL"} {
      foreach inst [$block getInsts] {
        if {[string match hold_extracted_${index}* [$inst getName]]} { set cell $inst }
      }
    }
    foreach master [lrange $delay_cells 1 end] {
      set now [worst_slack_pin $pin]
      if {$now >= $spef_hold_margin} break
      $cell swapMaster [$db findMaster $master]
    }
    puts [format "hold: %s from %+.3f to %+.3f ns by a %s" $pin $slack [worst_slack_pin $pin] [[$cell getMaster] getName]]
    lappend added $cell
    incr index
  }

  legalize_only $added
  global_route -end_incremental

  filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
  global_connect
  detailed_route -output_drc $::env(LAYOUT_DIR)/7_hold_drc.rpt -droute_end_iter 64 -verbose 1
}

check_placement
check_antennas -report_file $::env(LAYOUT_DIR)/7_hold_antennas.rpt

write_db  $::env(LAYOUT_DIR)/7_hold.odb
write_def $::env(LAYOUT_DIR)/7_hold.def
