# ============================================================================
# views_readback.tcl : reads one hand-off view back in the timer
# ============================================================================

# Runs in openroad for the LVS netlist and the abstract, in sta for the
# rest. Every figure is printed on a line that starts with "readback:".

set view $::env(VIEW)
set top  aubisque

proc figure {name value} {
  puts "readback: $name $value"
}

proc read_libraries {} {
  foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
  }
}

proc read_netlist {netlist} {
  read_verilog $netlist
  link_design $::top
  figure instances [llength [get_cells *]]
  figure nets [llength [get_nets *]]
  figure ports [llength [get_ports *]]
}

# Unconstrained endpoints as the timer lists them
proc unconstrained_endpoints {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set endpoints {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line] || [string match "*nconstrained*" $line]} continue
    lappend endpoints $line
  }
  return $endpoints
}

# Rise and fall delay of one arc of the model, as report_edges prints them.
# The command goes in as a string because the report runs at global level.
proc arc_delays {from to kind} {
  with_output_to_variable text "report_edges -from \[get_pins $from\] -to \[get_pins $to\]"
  set found {}
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^\S+ -> \S+ (.*)$} $line -> role]} {
      set inside [string match -nocase "*$kind*" $role]
    } elseif {$inside && [regexp {^\s+\S+ -> (\S+) ([-0-9.]+):} $line -> edge delay]} {
      set name [expr {$edge eq "^" ? "rise" : "fall"}]
      if {![dict exists $found $name]} {
        dict set found $name $delay
      }
    }
  }
  if {[dict size $found] != 2} {
    error "readback: no $kind arc from $from to $to"
  }
  return "rise [dict get $found rise] fall [dict get $found fall]"
}

# ---- LVS netlist -------------------------------------------------------------

proc readback_lvs {} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_libraries
  read_netlist $::env(NETLIST)
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(sg13g2_(decap|fill|antenna|Filler|Corner)|bondpad)} [[$inst getMaster] getName]]} {
      incr physical
    }
  }
  figure physical_cells $physical

  # The timer's reader keeps no supply pins, so they are counted in the text
  set in [open $::env(NETLIST) r]
  set text [read $in]
  close $in
  set supplies [regexp -all {\.\\?(VDD|VSS|vdd|vss|iovdd|iovss|VDD!|VSS!|VDDARRAY!) ?\(} $text]
  figure supply_connections $supplies
  if {$supplies == 0} {
    error "readback: $::env(NETLIST) has no supply connections"
  }
}

# ---- parasitics ---------------------------------------------------------------

proc readback_spef {} {
  read_libraries
  read_netlist $::env(NETLIST)
  read_spef $::env(SPEF)
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing]} {
    error "readback: no annotation report"
  }
  figure unannotated_drivers $missing
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  figure partial_drivers $partial

  # Unused pad outputs and spare cells drive nets without wires. Any other
  # driver without parasitics is a fault of the file.
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
      lappend loaded $name
    }
  }
  figure unannotated_with_loads [llength $loaded]
  if {[llength $loaded] > 0} {
    error "readback: drivers with loads but no parasitics: [lrange $loaded 0 9]"
  }

  foreach net $::env(SAMPLE_NETS) {
    with_output_to_variable text "report_net -digits 4 \{$net\}"
    if {![regexp {Total capacitance: (\S+)} $text -> total]} {
      error "readback: no capacitance for net $net"
    }
    figure "total capacitance $net" $total
  }
}

# ---- constraints --------------------------------------------------------------

proc readback_sdc {} {
  read_libraries
  read_netlist $::env(NETLIST)
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  figure clocks [llength [all_clocks]]
  figure propagated [llength [lsearch -all [lmap clock [all_clocks] { get_property $clock is_propagated }] 1]]
  set endpoints [unconstrained_endpoints]
  figure unconstrained_endpoints [llength $endpoints]
  set out [open $::env(ENDPOINTS) w]
  puts $out [join [lsort $endpoints] \n]
  close $out
  figure setup_slack [format %.3f [worst_slack -max]]
  figure hold_slack [format %.3f [worst_slack -min]]
}

# ---- abstract -----------------------------------------------------------------

proc readback_lef {} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  set master [[ord::get_db] findMaster $::top]
  if {$master eq "NULL"} {
    error "readback: no macro $::top"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  figure size_um "[expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}]"
  figure class [$master getType]
  set pins 0
  set shapes 0
  foreach mterm [$master getMTerms] {
    incr pins
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
  }
  figure pins $pins
  figure pin_shapes $shapes
  figure obstructions [llength [$master getObstructions]]
}

# ---- timing model -------------------------------------------------------------

proc readback_liberty {} {
  read_liberty $::env(MODEL)
  set cell [lindex [get_lib_cells */$::top] 0]
  if {$cell eq ""} {
    error "readback: no cell $::top"
  }
  figure cell [get_full_name $cell]
  figure pins [llength [get_lib_pins [get_full_name $cell]/*]]

  # A one-instance harness gives the timer the model's arcs
  set harness $::env(HARNESS)
  set out [open $harness w]
  puts $out "module harness (clk_if, in_valid, out_valid);"
  puts $out "  input clk_if, in_valid;"
  puts $out "  output out_valid;"
  puts $out "  $::top u_chip (.clk_if(clk_if), .in_valid(in_valid), .out_valid(out_valid));"
  puts $out "endmodule"
  close $out
  read_verilog $harness
  link_design harness
  figure "clk_if to out_valid" [arc_delays u_chip/clk_if u_chip/out_valid "Clk to Q"]
  figure "in_valid setup to clk_if" [arc_delays u_chip/clk_if u_chip/in_valid setup]
  figure "in_valid hold to clk_if" [arc_delays u_chip/clk_if u_chip/in_valid hold]
}

# ============================================================================
# Read-back
# ============================================================================

if {[info procs readback_$view] eq ""} {
  error "readback: unknown view $view"
}
readback_$view
puts "readback: done"
