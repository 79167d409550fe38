# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# ---- constraints -------------------------------------------------------------

# A constraint that matches nothing stops the flow
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set misses [regexp -all -line -inline {^.*(not found|matches nothing|no match).*$} $messages]
  if {[llength $misses] > 0} {
    error "checks: $sdc names objects that do not exist:\n[join $misses \n]"
  }
}

# Asynchronous inputs bounded by set_max_delay have no clock, so the timer
# lists the first synchronizer stage behind them as unconstrained. Such an
# endpoint passes when every startpoint of its fan-in is one of them.
proc check_constrained {asynchronous_starts} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set failures {}
  foreach line [split $report \n] {
    set endpoint [string trim $line]
    if {$endpoint eq "" || [string match "Warning:*" $endpoint]} {
      continue
    }
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $endpoint]
    }
    if {[llength $pins] == 0} {
      lappend failures "$endpoint (not found)"
      continue
    }
    foreach start [get_fanin -to $pins -startpoints_only] {
      if {[lsearch -exact $asynchronous_starts [get_full_name $start]] < 0} {
        lappend failures "$endpoint (from [get_full_name $start])"
      }
    }
  }
  if {[llength $failures] > 0} {
    error "checks: unconstrained endpoints:\n[join $failures \n]"
  }
  puts "checks: every endpoint is constrained"
}

# ---- supplies ----------------------------------------------------------------

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 20} {
          puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if {$open > 0} {
    error "checks: $open supply pins are unconnected"
  }
  puts "checks: every supply pin is connected"
}

# ---- macros ------------------------------------------------------------------

proc check_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set illegal 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                   && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {![$inst isFixed] || !$inside} {
      puts "checks: macro [$inst getName] is not fixed inside the core"
      incr illegal
    }
  }
  if {$illegal > 0} {
    error "checks: $illegal illegal macros"
  }
  puts "checks: every macro is fixed inside the core"
}
