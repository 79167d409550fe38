# ============================================================================
# clock_report.tcl : clock insertion, skew and SRAM lead at one corner
# ============================================================================

set corner           $::env(CORNER)
set parasitics       $::env(PARASITICS)
set report           $::env(REPORT)
set clocks           {clk_core clk_if pclk}
set interface_inputs {in_data[*] in_sor in_eob in_valid out_ready}
set failures         0

set_thread_count $::env(THREADS)

proc stop {message} {
  puts "clock_report: $message"
  exit 1
}

# ---- design at one corner ----------------------------------------------------

if {![file exists $::env(DB)]} {
  stop "missing database $::env(DB)"
}
read_db $::env(DB)
foreach liberty $::env(LIBERTY) {
  if {![file exists $liberty]} {
    stop "missing library $liberty"
  }
  read_liberty $liberty
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ---- parasitics --------------------------------------------------------------

switch $parasitics {
  extracted {
    with_output_to_variable messages {
      extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    puts -nonewline $messages

    # An open clock net is priced as a stub, which shifts every arrival behind it
    foreach {line net} [regexp -all -inline {Net (\S+) is open} $messages] {
      set found [[ord::get_db_block] findNet $net]
      if {[lsearch -exact $clocks $net] >= 0 || ($found ne "NULL" && [$found getSigType] eq "CLOCK")} {
        stop "the extraction leaves the clock net $net open"
      }
    }
  }
  spef {
    if {![file exists $::env(SPEF)]} {
      stop "missing parasitics $::env(SPEF)"
    }
    read_spef $::env(SPEF)
  }
  global_route {
    if {[catch {estimate_parasitics -global_routing} message]} {
      stop "no global routes in $::env(DB): $message"
    }
  }
  placement {
    estimate_parasitics -placement
  }
  default {
    stop "unknown parasitics '$parasitics'"
  }
}

# ---- pins and arrivals -------------------------------------------------------

set block [ord::get_db_block]

# The database escapes brackets in names, the timer does not
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master_of($name) [[$inst getMaster] getName]
  set inst_of($name) $inst
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc is_flop {pin} {
  global master_of
  return [regexp {^sg13g2_s?df} $master_of([instance_of $pin])]
}

# Late rising arrival, derates included; no number stops the report
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "no clock arrival at [get_full_name $pin] ('$value')"
  }
  return $value
}

proc clock_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

proc spread {pins what} {
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  if {[llength $values] == 0} {
    stop "no $what"
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set first [lindex $sorted 0]
  set last  [lindex $sorted end]
  return [list [llength $values] $first [expr {$total / [llength $values]}] $last [expr {$last - $first}]]
}

set out [open $report w]
proc line {text} {
  global out
  puts $out $text
  puts $text
}

# Limits are given for the corner that they bind
proc judge {value limit_name compare text} {
  global failures
  if {![info exists ::env($limit_name)] || $::env($limit_name) eq ""} return
  if {![expr "$value $compare $::env($limit_name)"]} {
    line "FAIL $text: [format %.3f $value] ns, limit $compare $::env($limit_name) ns"
    incr failures
  }
}

line "corner $corner parasitics $parasitics"

# ============================================================================
# Insertion and skew at register clock pins
# ============================================================================

set clocked 0
foreach clock $clocks {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[is_flop $pin]} {
      lappend pins $pin
      set clock_pin_of([instance_of $pin]) $pin
      set clock_name_of([instance_of $pin]) $clock
    }
  }
  lassign [spread $pins "flops on $clock"] count low mean high skew
  incr clocked $count
  line [format "insertion %-8s registers %5d min %6.3f mean %6.3f max %6.3f skew %6.3f" \
    $clock $count $low $mean $high $skew]
}

# Every flop on exactly one of the clocks, spare flops too: each hangs on
# the nearest leaf of its tree
set flops 0
foreach name [array names master_of] {
  if {[regexp {^sg13g2_s?df} $master_of($name)]} {
    incr flops
  }
}
if {$clocked != $flops} {
  line "FAIL the clocks reach $clocked flop clock pins, the design has $flops flops"
  incr failures
}

# ============================================================================
# Tree skew apart from the SRAM branches
# ============================================================================

# First SRAM branch, tap, root or delayed-leaf cell above a clock net, or
# "tree" where the net hangs on the register tree alone
proc branch_above {net} {
  global branch_of
  set name [$net getName]
  if {[info exists branch_of($name)]} {
    return $branch_of($name)
  }
  set found tree
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {_branch|_sram_root|_sram_tap} [$driver getName]]} {
      set found [$driver getName]
    } elseif {[set input [$driver findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
      set found [branch_above [$input getNet]]
    }
  }
  set branch_of($name) $found
  return $found
}

proc split_line {clock what pins} {
  if {[llength $pins] == 0} {
    line [format "split     %-8s %-9s %5d" $clock $what 0]
    return
  }
  lassign [spread $pins "$what clock pins on $clock"] count low mean high skew
  line [format "split     %-8s %-9s %5d min %6.3f mean %6.3f max %6.3f skew %6.3f" \
    $clock $what $count $low $mean $high $skew]
}

# Registers on the tree apart from those under a branch or a delayed leaf,
# then the SRAM clock pins on their own
foreach clock $clocks {
  set ordinary {}
  set delayed  {}
  foreach inst [array names clock_name_of] {
    if {$clock_name_of($inst) ne $clock} continue
    if {[branch_above [[$inst_of($inst) findITerm CLK] getNet]] eq "tree"} {
      lappend ordinary $clock_pin_of($inst)
    } else {
      lappend delayed $clock_pin_of($inst)
    }
  }
  set sram_pins {}
  foreach name [array names master_of] {
    if {![string match RM_IHPSG13_* $master_of($name)]} continue
    foreach port {A B} {
      set clock_pin [get_pins $name/${port}_CLK]
      if {[clock_of $clock_pin] ne $clock} continue

      # Branch cells named otherwise would leave every register on the tree
      if {[branch_above [[$inst_of($name) findITerm ${port}_CLK] getNet]] eq "tree"} {
        stop "$name/${port}_CLK hangs on no cell named as the SRAM branches are"
      }
      lappend sram_pins $clock_pin
    }
  }
  split_line $clock ordinary  $ordinary
  split_line $clock delayed   $delayed
  split_line $clock sram-pins $sram_pins
}

# ============================================================================
# Interface input registers
# ============================================================================

set pins {}
foreach endpoint [get_fanout -from [get_ports $interface_inputs] -endpoints_only -flat] {
  if {[get_property $endpoint is_port] || ![is_flop $endpoint]} continue
  set inst [instance_of $endpoint]
  if {[info exists clock_name_of($inst)] && $clock_name_of($inst) eq "clk_if"} {
    lappend pins $clock_pin_of($inst)
  }
}
lassign [spread [lsort -unique $pins] "clk_if registers behind the interface inputs"] count low mean high skew
line [format "interface clk_if   registers %5d min %6.3f mean %6.3f max %6.3f skew %6.3f" \
  $count $low $mean $high $skew]
judge $high IF_INSERTION_MAX < "clk_if insertion at the interface input registers"

# ============================================================================
# SRAM clock pins against their pin registers
# ============================================================================

foreach name [lsort [array names master_of]] {
  if {![string match RM_IHPSG13_* $master_of($name)]} continue
  foreach port {A B} {
    set clock_pin [get_pins $name/${port}_CLK]
    set clock [clock_of $clock_pin]
    if {[llength $clock] != 1} {
      stop "$name/${port}_CLK has clocks '$clock'"
    }
    set inputs {}
    foreach pin [get_pins $name/${port}_*] {
      if {[get_property $pin direction] eq "input" && ![string match *CLK [get_full_name $pin]]} {
        lappend inputs $pin
      }
    }
    set registers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start is_port] || ![is_flop $start]} continue
      set inst [instance_of $start]
      if {[info exists clock_name_of($inst)] && $clock_name_of($inst) eq $clock} {
        lappend registers $clock_pin_of($inst)
      }
    }
    lassign [spread [lsort -unique $registers] "pin registers of $name/${port}_CLK"] count low mean high skew
    set pin_arrival [arrival $clock_pin]
    set lead [expr {$mean - $pin_arrival}]
    line [format "sram %s %s_CLK %s arrival %6.3f registers %3d mean %6.3f lead %6.3f" \
      $name $port $clock $pin_arrival $count $mean $lead]
    judge $lead SRAM_LEAD_MIN >= "$name/${port}_CLK lead on its pin registers"
    judge $lead SRAM_LEAD_MAX <= "$name/${port}_CLK lead on its pin registers"
  }
}

line "clock_report: $failures failed at the $corner corner"
close $out
exit [expr {$failures > 0}]
