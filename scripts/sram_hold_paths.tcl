# ============================================================================
# sram_hold_paths.tcl : hold paths into the SRAMs' data inputs at one corner
# ============================================================================

# Reports, at the corner whose libraries and parasitics are given, the
# worst hold path into each SRAM's write data inputs, with both clock paths
# expanded, so that the delay cells on a pin register's leaf and the SRAM's
# clock branch can be read stage by stage. With FROM and TO set, it reports
# the one path between that register and that pin instead, so that a path
# found at one corner can be read at another.

set report_name sram_hold_paths
set required {DB LIBERTY SDC SPEF}
source [file join [file dirname [info script]] timing_setup.tcl]

set format {-path_delay min -format full_clock_expanded -digits 3 -fields {cap slew}}
if {[info exists ::env(FROM)] && [info exists ::env(TO)]} {
  set from [get_pins -quiet $::env(FROM)]
  set to   [get_pins -quiet $::env(TO)]
  if {[llength $from] != 1 || [llength $to] != 1} {
    puts "sram_hold_paths: FROM or TO names no single pin"
    exit 1
  }
  report_checks {*}$format -from $from -to $to
  exit 0
}
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $srams] == 0} {
  puts "sram_hold_paths: no SRAM in $::env(DB)"
  exit 1
}
foreach sram $srams {
  set inputs [get_pins -quiet -of_objects $sram -filter "direction == input && name =~ *_DIN*"]
  puts "sram_hold_paths: [get_full_name $sram], [llength $inputs] data inputs"
  report_checks {*}$format -to $inputs
}
