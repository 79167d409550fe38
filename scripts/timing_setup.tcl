# ============================================================================
# timing_setup.tcl : final database with sign-off parasitics
# ============================================================================

# The sourcing script sets report_name, for its messages, and required, the
# environment variables that it reads
foreach name $required {
  if {![info exists ::env($name)]} {
    puts "$report_name: $name is not set"
    exit 1
  }
}
foreach file [list $::env(DB) $::env(SDC) $::env(SPEF) {*}$::env(LIBERTY)] {
  if {![file exists $file]} {
    puts "$report_name: missing $file"
    exit 1
  }
}
set_thread_count 4
read_db $::env(DB)
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
