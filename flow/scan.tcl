# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

array set scan_twin {
  sg13g2_dfrbp_1    sg13g2_sdfrbp_1
  sg13g2_dfrbp_2    sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
set scan_lockup  sg13g2_dllrq_1
set scan_tie_hi  sg13g2_tiehi

# Input pad of a top-level port, and the net on its core side
proc input_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set p2c [[$iterm getInst] findITerm p2c]
    if {$p2c ne "NULL" && [$p2c getNet] ne "NULL"} {
      return [$iterm getInst]
    }
  }
  error "scan: port $port reaches no input pad"
}

proc pad_core_net {port} {
  [[input_pad $port] findITerm p2c] getNet
}

# Output net of a pin, made if the pin has none
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[[$iterm getInst] getName]_q"]
    $iterm connect $net
  }
  return $net
}

# ============================================================================
# Flop swap
# ============================================================================

proc scan_replace_flops {} {
  global scan_twin
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set enable  [pad_core_net scan_en]
  set swapped 0

  # The scan twin has the flop's pins plus SCD and SCE, which no master swap
  # accepts, so each flop is rebuilt under its own name. SCD takes the flop's
  # own D until the chains are stitched.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists scan_twin($master)]} continue
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $scan_twin($master)] $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# ============================================================================
# Chain stitching
# ============================================================================

# Position along a Hilbert curve over a 2^order grid, so that flops close in
# the order are close on the die.
proc hilbert_index {order x y} {
  set last  [expr {(1 << $order) - 1}]
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$last - $x}]
        set y [expr {$last - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc scan_stitch {chains report} {
  global scan_twin scan_lockup scan_tie_hi
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set order 10
  set cells [expr {1 << $order}]

  # ---- flops by clock, then by place ----------------------------------------

  set scan_masters {}
  foreach {flop twin} [array get scan_twin] {
    lappend scan_masters $twin
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} continue
    set clock [[ungated_net [[$inst findITerm CLK] getNet]] getName]
    lassign [$inst getLocation] x y
    set cell_x [expr {min($cells - 1, max(0, int(($x - [$core xMin]) * $cells / double([$core dx]))))}]
    set cell_y [expr {min($cells - 1, max(0, int(($y - [$core yMin]) * $cells / double([$core dy]))))}]
    lappend by_clock($clock) [list [hilbert_index $order $cell_x $cell_y] $inst]
  }
  set clocks {}
  foreach clock [array names by_clock] {
    lappend clocks [list [llength $by_clock($clock)] $clock]
  }
  set flops {}
  foreach entry [lsort -integer -decreasing -index 0 $clocks] {
    foreach item [lsort -integer -index 0 $by_clock([lindex $entry 1])] {
      lappend flops [lindex $item 1]
    }
  }

  # Each chain starts on a clk_if flop of the input port near its scan-in
  # pad. in_data is a clk_if input, and a head on another clock would turn
  # the scan-in path into a crossing that the functional constraints bound
  # to a core period. The SRAM pin registers on clk_if are clocked late, so
  # as heads they would fall outside the port registers' skew bound.
  set head_clock [pad_core_net clk_if]
  set heads {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pad_box [[input_pad "in_data\[$chain\]"] getBBox]
    set pad_x   [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set pad_y   [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set best    ""
    foreach inst $flops {
      if {[ungated_net [[$inst findITerm CLK] getNet]] ne $head_clock || [string match *meta* [$inst getName]]} continue
      if {![string match u_core.u_in.* [$inst getName]]} continue
      if {[lsearch -exact $heads $inst] >= 0} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan: too few clk_if flops to start $chains chains"
    }
    lappend heads $best
  }
  foreach head $heads {
    set index [lsearch -exact $flops $head]
    set flops [lreplace $flops $index $index]
  }
  set total [expr {[llength $flops] + $chains}]

  # A synchronizer's first stage may feed its second stage alone, so the
  # second stage follows it in the chain and the two are never split.
  foreach inst $flops {
    set stem [regsub {\$.*$} [$inst getName] {}]
    set stage($stem) $inst
  }
  set partner {}
  set paired  {}
  foreach inst $flops {
    set stem [regsub {\$.*$} [$inst getName] {}]
    if {[regsub {\.meta(\[|$)} $stem {.q\1} second] && [info exists stage($second)]} {
      dict set partner [$inst getName] $stage($second)
      dict set paired [$stage($second) getName] 1
    }
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $paired [$inst getName]]} continue
    if {[dict exists $partner [$inst getName]]} {
      lappend units [list $inst [dict get $partner [$inst getName]]]
    } else {
      lappend units [list $inst]
    }
  }

  # ---- chains ---------------------------------------------------------------

  set out [open $report w]
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set rest    [llength $units]
    set first   [expr {$chain * $rest / $chains}]
    set last    [expr {($chain + 1) * $rest / $chains - 1}]
    set members [list [lindex $heads $chain] {*}[concat {*}[lrange $units $first $last]]]

    # A chain must not end on the first stage of a synchronizer, where shift
    # data would arrive from another clock
    if {[string match *meta* [[lindex $members end] getName]]} {
      error "scan: chain $chain ends on [[lindex $members end] getName]"
    }

    set previous  [pad_core_net "in_data\[$chain\]"]
    set prev_clk  ""
    puts $out "chain $chain length [llength $members] in in_data\[$chain\]"
    foreach inst $members {
      set clock_net [ungated_net [[$inst findITerm CLK] getNet]]

      # Lockup latch where the clock changes: it holds the last bit of one
      # clock for half a cycle, so skew between the clocks cannot race it.
      if {$prev_clk ne "" && $clock_net ne $prev_clk} {
        set name  "scan_lockup_$lockups"
        set latch [odb::dbInst_create $block [$db findMaster $scan_lockup] $name]
        set tie   [odb::dbInst_create $block [$db findMaster $scan_tie_hi] "${name}_tie"]
        set high  [odb::dbNet_create $block "${name}_high"]
        set held  [odb::dbNet_create $block "${name}_q"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect $prev_clk
        [$latch findITerm Q] connect $held
        lassign [$inst getLocation] x y
        $latch setLocation $x $y
        $tie setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setPlacementStatus PLACED
        set previous $held
        incr lockups
        puts $out "  lockup $name"
      }

      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $previous
      set previous [pin_net [$inst findITerm Q]]
      set prev_clk $clock_net
      puts $out "  [$inst getName]"
    }

    set tail [find_tail $chain]
    set tail_in [$tail findITerm A]
    $tail_in disconnect
    $tail_in connect $previous
    puts $out "out [$tail getName]"
  }
  close $out
  puts "scan: $total flops in $chains chains, $lockups lockup latches"
}

proc find_tail {chain} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "(^|\[./\])u_scan_tail${chain}$" [$inst getName]]} {
      return $inst
    }
  }
  error "scan: no u_scan_tail$chain"
}
