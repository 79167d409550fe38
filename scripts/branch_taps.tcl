# ============================================================================
# branch_taps.tcl : the taps that the tree stage weighs for each SRAM branch
# ============================================================================

# Runs the tree stage's own script on the placed database with two execution
# traces. As each SRAM clock branch is about to be built, the first prints
# the branch's wanted start (the mean slow-corner arrival at its pin
# registers less the lead), and each tap over half its pin registers or
# more: the number of pin registers below it, its arrival, the distance from
# its driver to the SRAM's clock pin, the reach that the stage allows for
# that distance, and whether arrival and reach fit the wanted start. The
# second trace stops the run before the stage places anything, so that
# nothing is written. The stage's own log line "starts on" gives the tap
# finally taken.

set ::branch_taps_count 0

proc branch_taps_report {command op} {
  upvar #0 name name taps taps wanted wanted served served registers registers
  upvar #0 sram_x sram_x sram_y sram_y choice choice
  incr ::branch_taps_count
  puts [format "branch_taps: %s wants a start by %.3f ns for %d pin registers, first choice %s" \
    $name $wanted [llength $registers] [[lindex $taps $choice 0] getName]]
  foreach tap $taps {
    lassign $tap net at reach
    lassign [iterm_xy [net_driver $net]] x y
    set length [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / 1000.0}]
    set below  [expr {[dict exists $served [$net getName]] ? [dict get $served [$net getName]] : [llength $registers]}]
    puts [format "branch_taps:   %-28s below %4d  at %.3f ns  %6.0f um  reach %.2f ns  %s" \
      [$net getName] $below $at $length $reach [expr {$at + $reach <= $wanted ? "fits" : "late"}]]
  }
}

proc branch_taps_stop {command op} {
  if {$::branch_taps_count == 0} {
    puts "branch_taps: no branch was reported"
    exit 1
  }
  puts "branch_taps: $::branch_taps_count branches reported, stopped ahead of placement"
  exit 0
}

# The traces go on once the tree stage has defined build_branch, which it
# does after building the tree and before hanging the first branch
proc branch_taps_arm {command code result op} {
  if {[lindex $command 1] ne "build_branch"} return
  trace remove execution proc leave branch_taps_arm
  trace add execution build_branch enter branch_taps_report
  trace add execution detailed_placement enter branch_taps_stop
}
trace add execution proc leave branch_taps_arm

if {[catch {uplevel #0 [list source [file join [file dirname [info script]] .. flow cts.tcl]]} message]} {
  puts "branch_taps: the tree stage stopped: $message"
  exit 1
}
puts "branch_taps: the tree stage ran to its end without reaching placement"
exit 1
