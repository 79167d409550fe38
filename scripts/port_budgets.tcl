# ============================================================================
# port_budgets.tcl : worst slack of each port group's budget
# ============================================================================

# The interface and APB ports in one mode at one corner, with sign-off's
# extracted parasitics and the constraints' port delays and derates. Every
# port of a group must have a timed path of each kind or drive no logic at
# all, or the run fails.

set report_name port_budgets
set required {DB LIBERTY SDC SPEF CORNER}
source [file join [file dirname [info script]] timing_setup.tcl]

# ---- port groups ----------------------------------------------------------------

set groups {
  interface_inputs  from {in_data[*] in_sor in_eob in_valid out_ready}
  interface_outputs to   {in_ready out_data[*] out_last out_valid}
  apb_inputs        from {paddr[*] psel penable pwrite pwdata[*]}
  apb_outputs       to   {prdata[*] pready pslverr}
}

# Load pins on the core side of a port's input pad, apart from the pad's own
proc core_loads {port} {
  set pad u_pad_[regsub {\[(\d+)\]} [get_full_name $port] {_\1}]
  set pins [get_pins -quiet $pad/p2c]
  if {[llength $pins] == 0} {
    puts "port_budgets: no input pad $pad for [get_full_name $port]"
    exit 1
  }
  return [expr {[llength [get_pins -of_objects [get_nets -of_objects $pins]]] - 1}]
}

set mode [file rootname [file tail $::env(SDC)]]
set failed 0
foreach {group side patterns} $groups {
  set ports [get_ports $patterns]
  foreach kind {max min} {
    set worst ""
    set unused {}
    foreach port $ports {
      set paths [find_timing_paths -path_delay $kind -$side $port -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0 && $side eq "from" && [core_loads $port] == 0} {
        lappend unused [get_full_name $port]
        continue
      }
      if {[llength $paths] == 0} {
        puts "port_budgets: $::env(CORNER) $mode $group [get_full_name $port] has no $kind path"
        set failed 1
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts "port_budgets: $::env(CORNER) $mode $group has no timed port"
      exit 1
    }
    puts [format "port_budgets: %s %s %s %s %d ports, worst %.3f ns from %s to %s" $::env(CORNER) $mode $group \
      [expr {$kind eq "max" ? "setup" : "hold"}] [expr {[llength $ports] - [llength $unused]}] {*}$worst]
    if {[llength $unused] > 0} {
      puts "port_budgets: $::env(CORNER) $mode $group [llength $unused] ports drive no logic: [join [lsort -dictionary $unused] {, }]"
    }
  }
}
exit $failed
