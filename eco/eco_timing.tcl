# ============================================================================
# eco_timing.tcl : slack through the release 1.1 cells, one corner
# ============================================================================

set cells_csv $::env(ECO_CELLS)
set report    $::env(REPORT)

set_thread_count $::env(THREADS)

proc stop {message} {
  puts "eco_timing: $message"
  exit 1
}

foreach file [list $::env(DB) $cells_csv $::env(SPEF) $::env(SDC) {*}$::env(LIBERTY)] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

proc clock_name {clock} {
  if {$clock eq ""} {
    return none
  }
  get_name $clock
}

# ---- design at one corner ----------------------------------------------------

read_db $::env(DB)
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_spef $::env(SPEF)

# ---- cells of the change -------------------------------------------------------

set file [open $cells_csv]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne "role,cell,master,x_um,y_um,clock"} {
  stop "$cells_csv lacks its header"
}
set roles {}
foreach line [lrange $lines 1 end] {
  lassign [split $line ,] role cell
  if {[get_cells -quiet $cell] eq ""} {
    stop "no cell $cell in the database"
  }
  lappend roles $role $cell
}

# ---- slack --------------------------------------------------------------------

set mode [file rootname [file tail $::env(SDC)]]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $report w]
puts $out [format "%-6s %-6s %-10s %-16s %10s %10s" mode corner role cell setup_ns hold_ns]
set worst_setup 1e9
set worst_hold  1e9
foreach {role cell} $roles {
  set pins [get_pins -quiet $cell/Y]
  if {$pins eq ""} {
    set pins [get_pins $cell/Q]
  }
  set setup_ends [find_timing_paths -through $pins -path_delay max -group_path_count 1]
  set hold_ends  [find_timing_paths -through $pins -path_delay min -group_path_count 1]
  if {[llength $setup_ends] == 0} {
    stop "$mode: no timed path through $cell ($role)"
  }
  set setup [format %.3f [get_property [lindex $setup_ends 0] slack]]
  set worst_setup [expr {min($worst_setup, $setup)}]

  # Paths between clocks are bounded by set_max_delay and have no hold check
  if {[llength $hold_ends] == 0} {
    set launch  [clock_name [get_property [lindex $setup_ends 0] startpoint_clock]]
    set capture [clock_name [get_property [lindex $setup_ends 0] endpoint_clock]]
    if {$launch eq $capture} {
      stop "$mode: no hold check through $cell ($role) within $launch"
    }
    set hold "crossing"
  } else {
    set hold [format %.3f [get_property [lindex $hold_ends 0] slack]]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  puts $out [format "%-6s %-6s %-10s %-16s %10s %10s" $mode $::env(CORNER) $role $cell $setup $hold]
}
close $out
puts [format "eco_timing: %s %s, worst setup %.3f ns and hold %.3f ns through the change" \
  $mode $::env(CORNER) $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
  stop "a path through the change misses its check"
}
