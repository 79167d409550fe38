# ============================================================================
# spares.tcl : spare-cell clusters within reach of every flop
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
read_db $::env(LAYOUT_DIR)/3_place.odb
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/timing.tcl


set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ---- flops and obstacles ---------------------------------------------------

set flops  {}
set flop_clocks {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$inst findITerm CLK] ne "NULL" && [$master getType] eq "CORE" && ![string match sg13g2_slgcp* [$master getName]]} {
    lappend flops [inst_centre $inst]
    lappend flop_clocks [ungated_net [[$inst findITerm CLK] getNet]]
  }
}

# Sites inside a macro, its halo or a blockage cannot take a cluster
set obstacles {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
    [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc blocked {x y} {
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]

proc in_core {x y} {
  lassign $::core_box x0 y0 x1 y1
  expr {$x > $x0 + 5 && $x < $x1 - 5 && $y > $y0 + 5 && $y < $y1 - 5}
}

# ============================================================================
# Cluster places
# ============================================================================

set places {}

# ---- along the macro pin edges ---------------------------------------------

# Each SRAM's signal pins lie on one long edge, which faces the logic that
# uses them. A row of clusters runs along it, just outside the halo.
foreach inst $macros {
  set box  [$inst getBBox]
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
    lappend pins_y [lindex [$iterm getAvgXY] 2]
  }
  if {![llength $pins_y]} continue
  set pin_y  [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y] / $dbu}]
  set bottom [expr {[$box yMin] / $dbu}]
  set top    [expr {[$box yMax] / $dbu}]
  set edge_y [expr {abs($pin_y - $bottom) < abs($pin_y - $top) ? $bottom - $macro_halo - 5 : $top + $macro_halo + 5}]
  set x0     [expr {[$box xMin] / $dbu}]
  set x1     [expr {[$box xMax] / $dbu}]
  set count  [expr {int(ceil(($x1 - $x0) / $spare_pitch))}]
  for {set step 0} {$step < $count} {incr step} {
    set x [expr {$x0 + ($step + 0.5) * ($x1 - $x0) / $count}]
    if {[in_core $x $edge_y] && ![blocked $x $edge_y]} {
      lappend places [list $x $edge_y]
    }
  }
}

# ---- channels ----------------------------------------------------------------

# A channel is the gap between two macros that face each other across it.
# A line of clusters runs down its middle where it is clear of the halos.
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax]) / double($dbu)}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax]) / double($dbu)}]
    set span_x [list [expr {max([$a xMin], [$b xMin]) / double($dbu)}] [expr {min([$a xMax], [$b xMax]) / double($dbu)}]]
    set span_y [list [expr {max([$a yMin], [$b yMin]) / double($dbu)}] [expr {min([$a yMax], [$b yMax]) / double($dbu)}]]
    if {$gap_x > 2 * $macro_halo && $gap_x < $channel_max && [lindex $span_y 1] > [lindex $span_y 0]} {
      set x [expr {([$a xMax] < [$b xMin] ? [$a xMax] + [$b xMin] : [$b xMax] + [$a xMin]) / 2.0 / $dbu}]
      lassign $span_y low high
      set count [expr {int(ceil(($high - $low) / $spare_pitch))}]
      for {set step 0} {$step < $count} {incr step} {
        set y [expr {$low + ($step + 0.5) * ($high - $low) / $count}]
        if {[in_core $x $y] && ![blocked $x $y]} { lappend places [list $x $y] }
      }
    } elseif {$gap_y > 2 * $macro_halo && $gap_y < $channel_max && [lindex $span_x 1] > [lindex $span_x 0]} {
      set y [expr {([$a yMax] < [$b yMin] ? [$a yMax] + [$b yMin] : [$b yMax] + [$a yMin]) / 2.0 / $dbu}]
      lassign $span_x low high
      set count [expr {int(ceil(($high - $low) / $spare_pitch))}]
      for {set step 0} {$step < $count} {incr step} {
        set x [expr {$low + ($step + 0.5) * ($high - $low) / $count}]
        if {[in_core $x $y] && ![blocked $x $y]} { lappend places [list $x $y] }
      }
    }
  }
}

# ---- open core -----------------------------------------------------------------

# A square grid whose cells are no wider than the pitch; a cluster goes to
# the middle of every cell that holds flops, or to the flop nearest the
# middle where that is blocked.
lassign $core_box cx0 cy0 cx1 cy1
set columns [expr {int(ceil(($cx1 - $cx0) / $spare_pitch))}]
set rows    [expr {int(ceil(($cy1 - $cy0) / $spare_pitch))}]
set cell_w  [expr {($cx1 - $cx0) / $columns}]
set cell_h  [expr {($cy1 - $cy0) / $rows}]
foreach flop $flops {
  lassign $flop x y
  set column [expr {min($columns - 1, int(($x - $cx0) / $cell_w))}]
  set row    [expr {min($rows - 1, int(($y - $cy0) / $cell_h))}]
  lappend grid($column,$row) $flop
}

proc covered {x y places} {
  foreach place $places {
    lassign $place px py
    if {hypot($px - $x, $py - $y) <= $::spare_aim} {
      return 1
    }
  }
  return 0
}

foreach key [lsort [array names grid]] {
  lassign [split $key ,] column row
  set mx [expr {$cx0 + ($column + 0.5) * $cell_w}]
  set my [expr {$cy0 + ($row + 0.5) * $cell_h}]
  set open {}
  foreach flop $grid($key) {
    if {![covered {*}$flop $places]} { lappend open $flop }
  }
  if {![llength $open]} continue
  if {[blocked $mx $my] || ![in_core $mx $my]} {
    set best ""
    foreach flop $open {
      lassign $flop x y
      set distance [expr {hypot($x - $mx, $y - $my)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lassign $best mx my
  }
  lappend places [list $mx $my]
}

# ---- flops still out of reach ----------------------------------------------

foreach flop $flops {
  if {![covered {*}$flop $places]} {
    lappend places $flop
  }
}

# ============================================================================
# Clusters
# ============================================================================

# Every data input is tied low, from two tie cells so that none drives
# more than the fanout limit. The combinational cells and the ties are kept
# from repair; the flop stays free. An unclocked flop fails the timing
# checks, so each spare flop joins the clock of the flop nearest to it,
# above that flop's clock gate if it has one. The clusters are placed before
# the clock trees are built, so the trees take the spare flops as sinks like
# any other and keep their slew.
set spare_ties {
  tie_a  {nand {A B} nor {A B} inv {A}}
  tie_b  {flop {D SCD SCE RESET_B}}
}

# Clock net of the flop nearest a point
proc nearest_clock {x y} {
  set best ""
  foreach flop $::flops net $::flop_clocks {
    lassign $flop flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set cluster 0
foreach place $places {
  lassign $place x y
  set prefix spare_$cluster
  foreach {role master} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set member($role) $inst
    lappend cluster_cells($cluster) ${prefix}_$role
  }
  foreach {tie loads} $spare_ties {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_$tie]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    [$inst findITerm L_LO] connect $net
    foreach {role pins} $loads {
      foreach pin $pins {
        [$member($role) findITerm $pin] connect $net
      }
    }
    set member($tie) $inst
    lappend cluster_cells($cluster) ${prefix}_$tie
  }
  [$member(flop) findITerm CLK] connect [nearest_clock $x $y]
  foreach role {nand nor inv tie_a tie_b} {
    set_dont_touch [get_cells ${prefix}_$role]
  }
  incr cluster
}
global_connect
detailed_placement
check_placement

# ---- reach after legalization ----------------------------------------------

set centres {}
set out [open $::env(LAYOUT_DIR)/spare_clusters.csv w]
puts $out "cluster,x_um,y_um,cells"
for {set index 0} {$index < $cluster} {incr index} {
  set cells $cluster_cells($index)
  set xs {}
  set ys {}
  foreach name $cells {
    lassign [inst_centre [$block findInst $name]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend centres [list $x $y]
  puts $out [format "spare_%d,%.2f,%.2f,%s" $index $x $y [join $cells " "]]
}
close $out

set worst 0
foreach flop $flops {
  lassign $flop x y
  set nearest ""
  foreach centre $centres {
    lassign $centre px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "spares: %d clusters, every flop within %.1f um of one" $cluster $worst]
if {$worst > $spare_reach} {
  error "spares: a flop lies [format %.1f $worst] um from the nearest cluster, over $spare_reach um"
}

write_db  $::env(LAYOUT_DIR)/3_spares.odb
write_def $::env(LAYOUT_DIR)/3_spares.def
