# ============================================================================
# views_liberty.tcl : chip timing model at one corner
# ============================================================================

# One corner is loaded in each session. With several, the model of the fast
# corner took the slow corner's clock tree delays and hid hold misses.
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
read_db $::env(LAYOUT_DIR)/final.odb
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}

# The constraints come from a copy without set_driving_cell, whose slow
# buffer would otherwise enter every input arc at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/func.sdc
read_spef $::env(SPEF)

report_parasitic_annotation
puts [format "views: %s corner, setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name aubisque_$corner -cell_name aubisque $::env(MODEL)
puts "views: $corner model written"
