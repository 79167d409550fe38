# ============================================================================
# gate_timing.tcl : clock gate enable checks and the SRAM read
# ============================================================================

# Worst setup and hold slack at every clock gate's enable and test enable
# pins, in one mode at one corner, with sign-off's extracted parasitics and
# the constraints' derates, the worst path of each kind, and the worst read
# path out of the SRAMs.

set report_name gate_timing
set required {DB LIBERTY SDC SPEF CORNER}
source [file join [file dirname [info script]] timing_setup.tcl]

# A layout without gates, such as release 1.2's, is read for its SRAM read
# alone where GATES is 0
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set gated [expr {![info exists ::env(GATES)] || $::env(GATES) != 0}]
if {$gated && [llength $gates] == 0} {
  puts "gate_timing: no clock gate in $::env(DB)"
  exit 1
}
set enables [expr {$gated ? [get_pins -of_objects $gates -filter "name == GATE || name == SCE"] : {}}]

# ---- worst slack at each enable pin --------------------------------------------

foreach kind [expr {$gated ? {max min} : {}}] {
  set worst ""
  foreach pin $enables {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  if {$worst eq ""} {
    puts "gate_timing: no $kind check at any enable pin"
    exit 1
  }
  puts [format "gate_timing: %s %s worst %s slack %.3f ns at %s" $::env(CORNER) [file rootname [file tail $::env(SDC)]] \
    [expr {$kind eq "max" ? "setup" : "hold"}] {*}$worst]
}

# ---- worst SRAM read ----------------------------------------------------------

set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set path ""
foreach found [find_timing_paths -path_delay max -from $srams] {
  if {$path eq "" || [get_property $found slack] < [get_property $path slack]} {
    set path $found
  }
}
if {$path eq ""} {
  puts "gate_timing: no path out of the SRAMs"
  exit 1
}
puts [format "gate_timing: %s %s worst SRAM read setup slack %.3f ns at %s" $::env(CORNER) \
  [file rootname [file tail $::env(SDC)]] [get_property $path slack] [get_full_name [get_property $path endpoint]]]

if {$gated} {
  report_checks -path_delay max -to $enables -format full_clock_expanded -digits 3
  report_checks -path_delay min -to $enables -format full_clock_expanded -digits 3
}
