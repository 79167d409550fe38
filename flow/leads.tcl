# ============================================================================
# leads.tcl : SRAM clock lead trim on global routes
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# Delay cells by their delay at the slow corner behind a light load, the
# figures of the tree stage; the loop below measures what each one gives.
set trim_cells {sg13g2_buf_1 0.09 sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd2_1 0.37 sg13g2_dlygate4sd3_1 0.70}
set trim_rounds    3

proc cell_delay {master} {
  if {[dict exists $::trim_cells $master]} {
    return [dict get $::trim_cells $master]
  }
  return 0.0
}

proc nearest_cell {wanted} {
  set best ""
  dict for {master delay} $::trim_cells {
    if {$best eq "" || abs($delay - $wanted) < abs([cell_delay $best] - $wanted)} {
      set best $master
    }
  }
  return $best
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "trim: [$net getName] has no driver"
}

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]}
}

# ---- branches -------------------------------------------------------------------

# A branch is the buffer that drives an SRAM's clock pins on one clock, with
# the pin registers of those ports: the registers that start the paths into
# the ports' inputs. With sram_trim_registers set to "clock", only those on
# the port's own clock count, as in the clock report; the BIST pins of a
# clk_if port are driven from clk_core.
proc branches {} {
  set found {}
  foreach sram [$::block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    set sram_name [string map {\\ ""} [$sram getName]]
    set by_buffer {}
    foreach port {A B} {
      set iterm  [$sram findITerm ${port}_CLK]
      set buffer [[net_driver [$iterm getNet]] getInst]
      set inputs {}
      foreach pin [get_pins $sram_name/${port}_*] {
        if {[get_property $pin direction] eq "input" && ![string match *CLK [get_full_name $pin]]} {
          lappend inputs $pin
        }
      }
      set port_clocks [pin_clocks [get_pins $sram_name/${port}_CLK]]
      set registers {}
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set inst [$::block findInst [get_full_name [get_cells -of_objects $start]]]
        if {$inst eq "NULL" || ![is_flop $inst]} continue
        set clock_pin [get_pins [get_full_name [get_cells -of_objects $start]]/CLK]
        if {$::sram_trim_registers eq "clock" && [pin_clocks $clock_pin] ne $port_clocks} continue
        lappend registers $clock_pin
      }
      dict lappend by_buffer [$buffer getName] [list $sram_name/${port}_CLK [lsort -unique $registers]]
    }
    dict for {buffer ports} $by_buffer {
      lappend found [list $buffer $ports]
    }
  }
  return $found
}

# Rising arrival at a clock pin at the slow corner, as sram_trim_measure
# asks for it
proc lead_arrival {pin} {
  if {$::sram_trim_measure eq "middle"} {
    return [clock_arrival $pin slow]
  }
  if {$::sram_trim_measure ne "late"} {
    error "trim: unknown lead measure '$::sram_trim_measure'"
  }
  with_output_to_variable text { report_arrival -scene slow -digits 5 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "trim: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Lead of each port of a branch over the mean clock of its pin registers
proc port_leads {ports} {
  set leads {}
  foreach port $ports {
    lassign $port clock_pin registers
    set times [lmap pin $registers { lead_arrival $pin }]
    set registers_at [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    lappend leads [expr {$registers_at - [lead_arrival [get_pins $clock_pin]]}]
  }
  return $leads
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The delay cell right ahead of a branch's last buffer, or NULL
proc branch_delay_cell {buffer} {
  set driver [[net_driver [[$buffer findITerm A] getNet]] getInst]
  if {[dict exists $::trim_cells [[$driver getMaster] getName]] && [string match *_branch* [$driver getName]]} {
    return $driver
  }
  return NULL
}

# The delay cells that the tree stage put on the leaves of a branch's pin
# registers, named after the branch
proc leaf_cells {buffer} {
  set first {}
  set second {}
  foreach inst [$::block getInsts] {
    if {[string match [$buffer getName]_late_* [$inst getName]]} {
      lappend first $inst
    } elseif {[string match [$buffer getName]_late2_* [$inst getName]]} {
      lappend second $inst
    }
  }
  expr {[llength $second] ? $second : $first}
}

proc by_delay {a b} {
  expr {[cell_delay [[$a getMaster] getName]] < [cell_delay [[$b getMaster] getName]] ? -1 :
        [cell_delay [[$a getMaster] getName]] > [cell_delay [[$b getMaster] getName]] ? 1 : 0}
}

# The cell with the next longer delay, or an empty name
proc next_cell {master} {
  set found ""
  dict for {name delay} $::trim_cells {
    if {$delay > [cell_delay $master] && ($found eq "" || $delay < [cell_delay $found])} {
      set found $name
    }
  }
  return $found
}

proc add_delay {buffer master name} {
  set input [$buffer findITerm A]
  set net   [$input getNet]
  lassign [$buffer getLocation] x y
  set cell  [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $buffer setDoNotTouch 0
  $input disconnect
  [$cell findITerm A] connect $net
  set delayed [odb::dbNet_create $::block ${name}_net]
  $delayed setSigType CLOCK
  [$cell findITerm X] connect $delayed
  $input connect $delayed
  $buffer setDoNotTouch 1
  $cell setDoNotTouch 1
  return $cell
}


# ============================================================================
# Rounds
# ============================================================================

# Brings every branch toward the aim in up to trim_rounds rounds, on global
# routes, and returns whether any cell changed
proc trim_leads {} {
  global db block trim_rounds sram_trim_aim sram_trim_tolerance sram_trim_ceiling sram_leaf_share

  estimate_parasitics -global_routing
  set found [branches]
  foreach branch $found {
    lassign $branch buffer ports
    set leads [port_leads $ports]
    puts [format "trim: %-32s before %s" $buffer [join [lmap lead $leads { format %.3f $lead }] " "]]
  }

  set changed_any 0
  for {set round 1} {$round <= $trim_rounds} {incr round} {
    set edits {}
    foreach branch $found {
      lassign $branch buffer_name ports
      set buffer [$block findInst $buffer_name]
      set leads  [port_leads $ports]
      set lead   [mean $leads]
      set change [expr {$lead - $sram_trim_aim}]
      set over   [expr {$sram_trim_ceiling ne "" && [tcl::mathfunc::max {*}$leads] > $sram_trim_ceiling}]
      if {abs($change) < $sram_trim_tolerance && !$over} continue
      if {$over && $change < 0} {
        puts [format "trim: %s has a port over %.3f ns with its mean under the aim" $buffer_name $sram_trim_ceiling]
        continue
      }
      set cell [branch_delay_cell $buffer]
      if {$change > 0} {
        # Too much lead: more delay in the branch
        if {$cell eq "NULL"} {
          lappend edits [list add $buffer [nearest_cell $change] $change]
        } else {
          set master [nearest_cell [expr {[cell_delay [[$cell getMaster] getName]] + $change}]]
          if {$master ne [[$cell getMaster] getName]} {
            lappend edits [list resize $cell $master $change]
          }
        }
      } else {
        # Too little: less delay in the branch, or more on the leaves
        if {$cell ne "NULL" && [cell_delay [[$cell getMaster] getName]] > 0.0} {
          set master [nearest_cell [expr {[cell_delay [[$cell getMaster] getName]] + $change}]]
          if {$master ne [[$cell getMaster] getName]} {
            lappend edits [list resize $cell $master $change]
            continue
          }
        }
        set leaves [leaf_cells $buffer]
        if {[llength $leaves]} {
          # Leaves by their cell's delay, the shortest first
          set leaves [lsort -command by_delay $leaves]
          set lowest [[[lindex $leaves 0] getMaster] getName]
          set master [nearest_cell [expr {[cell_delay $lowest] - $change}]]
          set uniform [expr {$lowest eq [[[lindex $leaves end] getMaster] getName]}]
          if {$uniform && $master ne $lowest} {
            foreach leaf $leaves {
              lappend edits [list resize $leaf $master $change]
            }
            continue
          }
          # Otherwise a share of the leaves with the shortest cell takes the
          # next one, in proportion to the shortfall
          set next [next_cell $lowest]
          if {$sram_leaf_share && $next ne ""} {
            set step  [expr {[cell_delay $next] - [cell_delay $lowest]}]
            set count [expr {int(round(min(1.0, -$change / $step) * [llength $leaves]))}]
            set taken 0
            foreach leaf $leaves {
              if {$taken == $count || [[$leaf getMaster] getName] ne $lowest} break
              lappend edits [list resize $leaf $next $change]
              incr taken
            }
            if {$taken} continue
          }
        }
        puts [format "trim: %s leads by %.3f ns and has no cell to take delay from" $buffer_name $lead]
      }
    }
    if {![llength $edits]} {
      puts "trim: round $round has nothing to change"
      break
    }

    if {!$changed_any} {
      remove_fillers
    }
    set changed_any 1
    global_route -start_incremental
    set moved {}
    set resized {}
    set index 0
    foreach edit $edits {
      lassign $edit kind inst master change
      if {$kind eq "add"} {
        lappend moved [add_delay $inst $master [$inst getName]_trim${round}_$index]
        puts [format "trim: round %d puts %s ahead of %s for %+.3f ns" $round $master [$inst getName] $change]
      } else {
        regsub {_late2?_\d+$} [$inst getName] {} branch
        dict incr resized "$branch [[$inst getMaster] getName] $master $change"
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $master]
        $inst setDoNotTouch 1
        lappend moved $inst
      }
      incr index
    }
    dict for {key count} $resized {
      lassign $key branch from to change
      puts [format "trim: round %d makes %d cells of %s from %s to %s for %+.3f ns" $round $count $branch $from $to $change]
    }

    legalize_only $moved
    global_route -end_incremental
    estimate_parasitics -global_routing
  }

  foreach branch $found {
    lassign $branch buffer ports
    set leads [port_leads $ports]
    puts [format "trim: %-32s after  %s" $buffer [join [lmap lead $leads { format %.3f $lead }] " "]]
  }

  return $changed_any
}
