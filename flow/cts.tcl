# ============================================================================
# cts.tcl : clock trees, SRAM clock branches and timing repair
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
read_db $::env(LAYOUT_DIR)/3_spares.odb
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
source $flow_dir/timing.tcl

read_constraints $::env(SDC_FUNC)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set db    [ord::get_db]
set block [ord::get_db_block]

foreach clock {clk_core clk_if pclk} {
  set clock_root($clock) [pad_core_net $clock]
  set clock_of([$clock_root($clock) getName]) $clock
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The SRAM clock pins come off the clock nets before the tree is built, or
# the builder balances them with the registers. Each SRAM gets a branch of
# its own per clock once the tree stands.
set branches {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set registers [sram_pin_registers $inst]
  set pins_by_net {}
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    dict lappend pins_by_net [[$iterm getNet] getName] $pin
    $iterm disconnect
  }
  dict for {net pins} $pins_by_net {
    if {![dict exists $registers $net]} {
      error "cts: [$inst getName] has no pin registers on $net"
    }
    lappend branches [list $inst $clock_of($net) $pins [dict get $registers $net]]
  }
}
puts "cts: [llength $branches] SRAM clock branches to hang"

# ============================================================================
# Clock trees
# ============================================================================

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_sink_slew $cts_sink_slew

# A clock of a few registers can be left without a tree
foreach clock {clk_core clk_if pclk} {
  set direct 0
  foreach iterm [$clock_root($clock) getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      incr direct
    }
  }
  if {$direct > 0} {
    puts "cts: $clock drives $direct registers straight from its pad, buffered now"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$clock_root($clock) getName] \
      -buffer_name ${clock}_root -net_name ${clock}_root_net
  }
}

set ::clock_tree_built 1
estimate_parasitics -placement

# ============================================================================
# SRAM clock branches
# ============================================================================

proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Net names differ from the cells' names: the parasitics file would
# otherwise read a net's inner nodes as pins of the cell of that name.
proc add_clock_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A pad's pin has no shape on the rows, so its cell's origin stands in
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

# Delay cell nearest a wanted delay at the slow corner, from rough figures
# for a light load
proc delay_cell {wanted} {
  set best ""
  foreach {master delay} {sg13g2_buf_1 0.09 sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd2_1 0.37 sg13g2_dlygate4sd3_1 0.70} {
    if {$best eq "" || abs($delay - $wanted) < abs([lindex $best 1] - $wanted)} {
      set best [list $master $delay]
    }
  }
  return $best
}

# The next delay cell up (1) or down (-1) from a delay, with its delay, or
# an empty name past either end
proc next_delay_cell {delay direction} {
  set cells {sg13g2_buf_1 0.09 sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd2_1 0.37 sg13g2_dlygate4sd3_1 0.70}
  set delays [dict values $cells]
  set index  [expr {[lsearch -real $delays $delay] + $direction}]
  if {$index < 0 || $index >= [llength $delays]} {
    return [list "" 0.0]
  }
  list [lindex [dict keys $cells] $index] [lindex $delays $index]
}

# A branch starts at a root buffer beside the clock pad and runs to the
# SRAM through buffers at most one step apart. Its last buffer drives the
# SRAM's clock pins alone.
proc build_branch {root_net from name sram pins} {
  global sram_branch_step sram_branch_cell sram_clock_buffer
  lassign $from x0 y0
  set x1 0
  set y1 0
  foreach pin $pins {
    lassign [iterm_xy [$sram findITerm $pin]] x y
    set x1 [expr {$x1 + $x / [llength $pins]}]
    set y1 [expr {$y1 + $y / [llength $pins]}]
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(0, int(ceil($length / ($sram_branch_step * 1000.0))) - 1)}]
  set net    $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / ($stages + 1)}]
    set run   [expr {abs($x1 - $x0)}]
    if {$along <= $run} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
    }
    set cell [add_cell $sram_branch_cell ${name}_$stage $x $y]
    [$cell findITerm A] connect $net
    set net [add_clock_net ${name}_$stage]
    [$cell findITerm X] connect $net
  }
  set cell [add_cell $sram_clock_buffer $name $x1 $y1]
  [$cell findITerm A] connect $net
  set net [add_clock_net $name]
  [$cell findITerm X] connect $net
  foreach pin $pins {
    [$sram findITerm $pin] connect $net
  }
  return $cell
}

# Puts a cell ahead of a driver's input, for delay
proc delay_input {inst master name} {
  set input [$inst findITerm A]
  set net   [$input getNet]
  lassign [iterm_xy $input] x y
  set cell  [add_cell $master $name $x $y]
  $input disconnect
  [$cell findITerm A] connect $net
  set delayed [add_clock_net $name]
  [$cell findITerm X] connect $delayed
  $input connect $delayed
  return $cell
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$net getName] has no driver"
}

# A leaf's clock pins in groups of at most the given number (none: one
# group), split along x, each for a delay cell of its own
# Pins split in halves across the longer side of their box until each
# group holds at most the given number and spans at most the given width
proc nearby_groups {placed most span} {
  set xs [lmap entry $placed { lindex $entry 0 }]
  set ys [lmap entry $placed { lindex $entry 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $placed] == 1 || (($most <= 0 || [llength $placed] <= $most) && max($width, $height) <= $span)} {
    return [list [lmap entry $placed { lindex $entry 2 }]]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $placed]
  set half   [expr {[llength $sorted] / 2}]
  concat [nearby_groups [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
         [nearby_groups [lrange $sorted $half end] $most $span]
}

proc leaf_groups {loads most} {
  if {$::sram_leaf_span > 0} {
    set placed {}
    foreach pin $loads {
      lassign [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
      lappend placed [list $x $y $pin]
    }
    return [nearby_groups $placed $most [expr {int($::sram_leaf_span * [[ord::get_db_tech] getDbUnitsPerMicron])}]]
  }
  if {$most <= 0 || [llength $loads] <= $most} {
    return [list $loads]
  }
  set placed {}
  foreach pin $loads {
    lassign [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
    lappend placed [list $x $pin]
  }
  set sorted [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
  set count  [expr {int(ceil([llength $loads] / double($most)))}]
  set size   [expr {int(ceil([llength $loads] / double($count)))}]
  set groups {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
  }
  return $groups
}

# Lead of a branch over the mean clock arrival of its pin registers
proc branch_lead {sram pins registers} {
  set register_pins [lmap inst $registers { iterm_pin [$inst findITerm CLK] }]
  set sram_pin      [iterm_pin [$sram findITerm [lindex $pins 0]]]
  set registers_at  [lindex [arrival_spread $register_pins slow] 0]
  expr {$registers_at - [clock_arrival $sram_pin slow]}
}

# Clock nets from a register's clock pin up to the pad, nearest first,
# each with the number of inverters between it and the pad
proc clock_chain {inst} {
  set nets {}
  set inverted {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [[net_driver $net] getInst]
    lappend inverted [string match sg13g2_inv* [[$driver getMaster] getName]]
    set input [$driver findITerm A]
    # A clock gate passes the clock from its CLK pin
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set chain {}
  set below 0
  for {set index [expr {[llength $nets] - 1}]} {$index >= 0} {incr index -1} {
    incr below [lindex $inverted $index]
    lappend chain [list [lindex $nets $index] $below]
  }
  return $chain
}

# Each branch starts on a net of the register tree above its pin
# registers, early enough for the lead. The timer's pessimism removal then
# takes back the shared part of the two clock paths, so that the 5% derate
# falls only on the lead itself. Taps are nets in the pad's own phase above
# half the pin registers or more, and the one within reach that shares the
# most clock path with them is tried first. A branch that then leads by
# more than sram_tap_shortfall too little (a quarter nanosecond unless a
# release sets it) moves to the next earlier tap, down to the pad, where
# clk_if's FIFO ports start; a smaller shortfall is made up
# below by delaying the pin registers' leaves, which costs a buffer a leaf
# where the pad's branch would cost hold buffers on most SRAM pins.
set step_delay     0.15
set tap_share      0.5
set lead_tolerance 0.05

# Net that a branch hangs on for a tap: a buffer beside the tree's driver,
# shared by the branches on that tap unless sram_tap_shared is 0, or at the
# pad a root buffer shared by up to seven branches. Either keeps the
# branches' wires off the clock's own net.
proc tap_net {clock net {branch ""}} {
  global tap_nets root_count current_root clock_root sram_tap_shared
  if {$net eq $clock_root($clock)} {
    if {![info exists root_count($clock)] || $root_count($clock) == 7} {
      set name ${clock}_sram_root[llength [array names current_root $clock,*]]
      set cell [add_cell sg13g2_buf_16 $name {*}[iterm_xy [net_driver $net]]]
      [$cell findITerm A] connect $net
      set current_root($clock) [add_clock_net $name]
      set current_root($clock,$name) 1
      [$cell findITerm X] connect $current_root($clock)
      set root_count($clock) 0
    }
    incr root_count($clock)
    return $current_root($clock)
  }
  set key [$net getName]
  if {!$sram_tap_shared} {
    append key /$branch
  }
  if {![info exists tap_nets($key)]} {
    set name ${clock}_sram_tap$::tap_count
    incr ::tap_count
    set cell [add_cell sg13g2_buf_8 $name {*}[iterm_xy [net_driver $net]]]
    [$cell findITerm A] connect $net
    set tap_nets($key) [add_clock_net $name]
    [$cell findITerm X] connect $tap_nets($key)
  }
  return $tap_nets($key)
}

# A tap buffer of a branch's own that the branch has left drives nothing
proc drop_unused_tap {net} {
  global tap_nets
  if {[llength [$net getITerms]] > 1} return
  foreach key [array names tap_nets] {
    if {$tap_nets($key) eq $net} {
      unset tap_nets($key)
    }
  }
  odb::dbInst_destroy [[net_driver $net] getInst]
  odb::dbNet_destroy $net
}

set tap_count 0
set built {}
foreach branch $branches {
  lassign $branch sram clock pins registers
  regexp {([^.]+)\.g_macro} [$sram getName] -> label
  set name ${label}_${clock}_branch

  set served {}
  foreach inst $registers {
    foreach entry [clock_chain $inst] {
      lassign $entry net inverters
      if {$inverters % 2 == 0} {
        dict incr served [$net getName]
      }
    }
  }
  set register_pins [lmap inst $registers { iterm_pin [$inst findITerm CLK] }]
  set wanted [expr {[lindex [arrival_spread $register_pins slow] 0] - $sram_clock_lead}]
  lassign [iterm_xy [$sram findITerm [lindex $pins 0]]] sram_x sram_y

  # Taps from the earliest, each with its arrival and reach
  set taps {}
  dict for {net_name count} $served {
    if {$count < $tap_share * [llength $registers]} continue
    set net    [$block findNet $net_name]
    set driver [net_driver $net]
    if {![info exists tree_arrival($net_name)]} {
      set tree_arrival($net_name) [clock_arrival [iterm_pin $driver] slow]
    }
    lassign [iterm_xy $driver] x y
    set length [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / 1000.0}]
    set reach  [expr {$step_delay * (1 + floor($length / $sram_branch_step))}]
    lappend taps [list $net $tree_arrival($net_name) $reach]
  }
  set taps [lsort -real -index 1 $taps]
  if {[lindex $taps 0 0] ne $clock_root($clock)} {
    set taps [linsert $taps 0 [list $clock_root($clock) 0.0 0.0]]
  }
  # Within reach, the tap that shares the most clock path with its pin
  # registers: their number under it times its arrival
  set choice 0
  set shared 0.0
  set index  0
  foreach tap $taps {
    lassign $tap net at reach
    set gain [expr {[dict get $served [$net getName]] * $at}]
    if {$at + $reach <= $wanted + $sram_tap_margin && $gain > $shared} {
      set choice $index
      set shared $gain
    }
    incr index
  }

  set hang   [tap_net $clock [lindex $taps $choice 0] $name]
  set buffer [build_branch $hang [iterm_xy [net_driver $hang]] $name $sram $pins]
  set first  [expr {[$block findInst ${name}_1] ne "NULL" ? [$block findInst ${name}_1] : $buffer}]
  estimate_parasitics -placement
  while {$choice > 0 && [set lead [branch_lead $sram $pins $registers]] < $sram_clock_lead - $sram_tap_shortfall} {
    puts [format "cts: %s leads by %.3f ns from %s, which is too late" $name $lead [[lindex $taps $choice 0] getName]]
    incr choice -1
    set input [$first findITerm A]
    set left  [$input getNet]
    $input disconnect
    $input connect [tap_net $clock [lindex $taps $choice 0] $name]
    drop_unused_tap $left
    estimate_parasitics -placement
  }
  puts [format "cts: %s starts on %s at %.3f ns, above %d of its %d pin registers" $name \
    [[lindex $taps $choice 0] getName] [lindex $taps $choice 1] \
    [dict get $served [[lindex $taps $choice 0] getName]] [llength $registers]]
  lappend built [list $sram $clock $pins $registers $buffer $name]
}
detailed_placement
estimate_parasitics -placement

# ---- branch leads -------------------------------------------------------------

# Each branch is then timed against the mean clock arrival of its pin
# registers. A branch that leads too far takes delay cells ahead of its
# last buffer; where it leads too little, the pin registers' own leaf nets
# take them.
foreach branch $built {
  lassign $branch sram clock pins registers buffer name
  for {set try 0} {1} {incr try} {
    set lead [branch_lead $sram $pins $registers]
    set miss [expr {$lead - $sram_clock_lead}]
    if {abs($miss) < $lead_tolerance || $try == 4 || [info exists leaf_share($name)]} break
    if {$sram_leaf_cells eq "delay" && ($miss < 0 || [info exists leaf_delay($name)])} {
      # One delay cell a leaf for the whole shortfall, resized by a later
      # try in either direction rather than stacked
      if {![info exists leaf_delay($name)]} {
        lassign [delay_cell [expr {-$miss}]] master leaf_delay($name)
        set leaves {}
        foreach inst $registers {
          dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [iterm_pin [$inst findITerm CLK]]
        }
        set leaf 0
        set leaf_cells($name) {}
        dict for {net loads} $leaves {
          foreach group [leaf_groups $loads $sram_leaf_pins] {
            insert_buffer -buffer_cell $master -load_pins $group \
              -buffer_name ${name}_late_$leaf -net_name ${name}_late_${leaf}_net
            incr leaf
          }
        }
        foreach inst [$block getInsts] {
          if {[string match ${name}_late_* [$inst getName]]} { lappend leaf_cells($name) [$inst getName] }
        }
        set first_cells $leaf_cells($name)
      } else {
        # Past the slowest cell a second layer of cells takes the rest
        set wanted [expr {$leaf_delay($name) - $miss}]
        if {$wanted > 0.75 && ![info exists leaf_layer($name)]} {
          set leaf_layer($name) 1
          lassign [delay_cell [expr {$wanted - $leaf_delay($name)}]] master leaf_delay($name)
          set leaf_cells($name) {}
          set leaf 0
          foreach cell $first_cells {
            set loads [get_pins -of_objects [get_nets -of_objects [get_pins $cell/X]] -filter "direction == input"]
            insert_buffer -buffer_cell $master -load_pins $loads \
              -buffer_name ${name}_late2_$leaf -net_name ${name}_late2_${leaf}_net
            incr leaf
          }
          foreach inst [$block getInsts] {
            if {[string match ${name}_late2_* [$inst getName]]} { lappend leaf_cells($name) [$inst getName] }
          }
        } else {
          lassign [delay_cell $wanted] master delay
          if {$delay == $leaf_delay($name)} {
            # The next cell would overshoot further than this one falls
            # short: a share of the leaves takes it, in proportion to the
            # miss, and the branch is then left as it is
            if {!$sram_leaf_share || [info exists leaf_share($name)]} break
            lassign [next_delay_cell $delay [expr {$miss < 0 ? 1 : -1}]] master next
            if {$master eq ""} break
            set cells $leaf_cells($name)
            set count [expr {int(round(min(1.0, abs($miss) / abs($next - $delay)) * [llength $cells]))}]
            if {$count == 0} break
            # The leaves come in the order of the pin registers, one port's
            # after the other's; a spread share takes every few of them
            if {$sram_leaf_share_spread} {
              set picked {}
              for {set step 0} {$step < $count} {incr step} {
                lappend picked [lindex $cells [expr {int(($step + 0.5) * [llength $cells] / $count)}]]
              }
            } else {
              set picked [lrange $cells 0 [expr {$count - 1}]]
            }
            foreach cell $picked {
              [$block findInst $cell] swapMaster [$db findMaster $master]
            }
            set leaf_share($name) $count
            set master "$master on $count of [llength $cells] leaves"
          } else {
            set leaf_delay($name) $delay
            foreach cell $leaf_cells($name) {
              [$block findInst $cell] swapMaster [$db findMaster $master]
            }
          }
        }
      }
      puts [format "cts: %s try %d, lead %.3f ns, leaf cells %s" $name $try $lead $master]
    } elseif {$miss > 0} {
      set buffer [delay_input $buffer [lindex [delay_cell $miss] 0] ${name}_delay$try]
    } else {
      # The leaf buffer alone gives about a tenth of a nanosecond
      set rest   [expr {-$miss - 0.1}]
      set leaves {}
      foreach inst $registers {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [iterm_pin [$inst findITerm CLK]]
      }
      set leaf 0
      dict for {net loads} $leaves {
        insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads \
          -buffer_name ${name}_late${try}_$leaf -net_name ${name}_late${try}_${leaf}_net
        if {$rest > 0.15} {
          set first [lindex $loads 0]
          set iterm [[$block findInst [get_full_name [get_cells -of_objects $first]]] findITerm [get_name $first]]
          delay_input [[net_driver [$iterm getNet]] getInst] [lindex [delay_cell $rest] 0] ${name}_late${try}_${leaf}_delay
        }
        incr leaf
      }
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "cts: %s leads its %d pin registers by %.3f ns at the slow corner" $name [llength $registers] $lead]
}

# Repair would size or remove the branch cells and undo the leads
set_dont_touch [get_cells {*_branch* *_sram_root* *_sram_tap*}]

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the clock pad, so the constraints are read again
# on the finished tree, with propagated clocks and with the shift and BIST
# modes beside them: shift paths between the trees need hold repair too.
read_modes
estimate_parasitics -placement
report_stage_timing tree

repair_design
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin [expr {$tree_hold_margin eq "" ? $hold_margin : $tree_hold_margin}]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing cts
report_sram_leads cts
report_port_clocks cts
report_clock_skew
report_clock_slews cts

write_db  $::env(LAYOUT_DIR)/4_cts.odb
write_def $::env(LAYOUT_DIR)/4_cts.def
