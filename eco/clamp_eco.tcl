# ============================================================================
# clamp_eco.tcl : release 1.1 clamp flag from spare cells
# ============================================================================

set flow_dir $::env(FLOW_DIR)
source $flow_dir/config.tcl
read_db $::env(START_DB)
source $flow_dir/setup.tcl
source $flow_dir/checks.tcl
source $flow_dir/timing.tcl

read_modes
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(ECO_DIR)

# Liberty's fanout limit, which a tapped net must keep with its new loads
set fanout_limit 8

# ============================================================================
# Queries
# ============================================================================

proc register {name} {
  foreach inst [$::block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      return $inst
    }
  }
  error "eco: no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# A gate whose inputs are exactly the given nets
proc gate_of {nets} {
  set wanted [lsort [lmap net $nets { $net getName }]]
  foreach iterm [loads [lindex $nets 0]] {
    set inst [$iterm getInst]
    if {[lsort [lmap net [input_nets $inst] { $net getName }]] eq $wanted} {
      return $inst
    }
  }
  error "eco: no gate reads exactly $wanted"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Repair buffers a net with buffers and with pairs of inverters
proc buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Net above any buffers of a repair tree
proc source_net {net} {
  while 1 {
    set inst [[driver $net] getInst]
    if {[buffer $inst]} {
      set net [pin_net $inst A]
    } elseif {[inverter $inst] && [inverter [[driver [pin_net $inst A]] getInst]]} {
      set net [pin_net [[driver [pin_net $inst A]] getInst] A]
    } else {
      return $net
    }
  }
}

# The net and every copy of it that repair made further down
proc copies {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      set next {}
      if {[buffer $inst]} {
        set next [list [output_net $inst]]
      } elseif {[inverter $inst]} {
        foreach second [loads [output_net $inst]] {
          if {[inverter [$second getInst]]} {
            lappend next [output_net [$second getInst]]
          }
        }
      }
      foreach copy $next {
        if {$copy ni $found} {
          lappend found $copy
          lappend queue $copy
        }
      }
    }
  }
  return $found
}

proc distance {x y iterm} {
  lassign [$iterm getAvgXY] ok pin_x pin_y
  expr {abs($pin_x / double($::dbu) - $x) + abs($pin_y / double($::dbu) - $y)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The copy of a signal nearest a point that can take more loads
proc tap {net x y count} {
  set best ""
  foreach copy [copies $net] {
    if {[llength [loads $copy]] + $count > $::fanout_limit} continue
    set reach [tcl::mathfunc::min {*}[lmap iterm [$copy getITerms] { distance $x $y $iterm }]]
    if {$best eq "" || $reach < $best_reach} {
      set best $copy
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "eco: no copy of [$net getName] can take $count more loads"
  }
  return $best
}

# ---- clocks of the spare flops ---------------------------------------------

proc clock_root {inst} {
  set net [pin_net $inst CLK]
  while 1 {
    set iterm [driver $net]
    set cell [$iterm getInst]
    if {[[$cell getMaster] getType] eq "PAD_INPUT" || [string match sg13g2_IOPad* [master_of $iterm]]} {
      return [$cell getName]
    }
    set net [lindex [input_nets $cell] 0]
  }
}

# ============================================================================
# Taps
# ============================================================================

# Clamp event: the first symbol-queue stage with a value above 63
set in_flight [pin_net [register {u_core.u_ctx.in_flight[2]}] Q]
set range_or  [output_net [gate_of [list [pin_net [register {u_core.u_fifo_in.b_dout[6]}] Q] \
                                         [pin_net [register {u_core.u_fifo_in.b_dout[7]}] Q]]]]
set event     ""
foreach iterm [concat {*}[lmap copy [copies $range_or] { loads $copy }]] {
  set gate [$iterm getInst]
  foreach input [input_nets $gate] {
    if {[$input getName] ne [[$iterm getNet] getName]} {
      set inverter [driver $input]
      if {[string match sg13g2_inv_* [master_of $inverter]]
          && [[pin_net [$inverter getInst] A] getName] eq [$in_flight getName]} {
        set event [output_net $gate]
        set event_gate [[$gate getMaster] getName]
      }
    }
  }
}
if {$event eq "" || ![string match sg13g2_nor2b_* $event_gate]} {
  error "eco: the clamp event gate was not found"
}

# Snapshot edge: the synchronized request differs from the acknowledge
set request_sync [pin_net [register u_core.u_apb.u_request_sync.q] Q]
set acknowledge  [pin_net [register u_core.u_apb.acknowledge] Q]
set same_core    [gate_of [list $request_sync $acknowledge]]
if {![string match sg13g2_xnor2_* [[$same_core getMaster] getName]]} {
  error "eco: the snapshot edge comparator is [[$same_core getMaster] getName]"
}
set take ""
foreach iterm [loads [output_net $same_core]] {
  if {[string match sg13g2_inv_* [master_of $iterm]]} {
    set take [output_net [$iterm getInst]]
  }
}
if {$take eq ""} {
  error "eco: no inverter gives the snapshot edge"
}

# Capture: the acknowledge back in pclk equals the request
set request     [pin_net [register u_core.u_apb.request] Q]
set acknowledge_sync [pin_net [register u_core.u_apb.u_acknowledge_sync.q] Q]
set capture_gate [gate_of [list $request $acknowledge_sync]]
if {![string match sg13g2_xnor2_* [[$capture_gate getMaster] getName]]} {
  error "eco: the capture comparator is [[$capture_gate getMaster] getName]"
}
set capture [output_net $capture_gate]
set mirror_valid [pin_net [register u_core.u_apb.mirror_valid] Q]

# Release 1.0 set term at the flag's next-state gate
set flag     [register u_core.u_apb.clamp_flag]
set flag_or  [[driver [pin_net $flag D]] getInst]
if {![string match sg13g2_a21o_* [[$flag_or getMaster] getName]]} {
  error "eco: the flag is driven by [[$flag_or getMaster] getName]"
}
set set_pin  [$flag_or findITerm B1]
set old_set  [$set_pin getNet]

# APB reset in clk_core
set apb_reset [source_net [pin_net [register u_core.u_apb.acknowledge] RESET_B]]

# Address 0 decode at read data bit 4, and its two halves
set read_bit [[driver [pin_net [register {u_core.u_apb.prdata[4]}] D]] getInst]
set read_mux [[driver [lindex [input_nets $read_bit] 0]] getInst]
set id_pin ""
foreach input [input_nets $read_mux] {
  set gate [[driver $input] getInst]
  if {![string match sg13g2_nand4_* [[$gate getMaster] getName]]} continue
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set decode [[driver [$iterm getNet]] getInst]
    if {![string match sg13g2_nand2_* [[$decode getMaster] getName]]} continue
    set low  [[driver [pin_net $decode A]] getInst]
    set high [[driver [pin_net $decode B]] getInst]
    if {[string match sg13g2_nor2b_* [[$low getMaster] getName]]
        && [[source_net [pin_net $low A]] getName] eq [[pin_net [$::block findInst u_pad_paddr_0] p2c] getName]
        && [string match sg13g2_nor2_* [[$high getMaster] getName]]} {
      set id_pin  $iterm
      set decode_high [pin_net $low B_N]
      set decode_mid  [pin_net $decode B]
    }
  }
}
if {$id_pin eq ""} {
  error "eco: the address 0 decode of read data bit 4 was not found"
}

foreach {what net} [list "clamp event" $event "snapshot edge" $take capture $capture "mirror valid" $mirror_valid \
                         "1.0 set term" $old_set "APB reset in clk_core" $apb_reset \
                         "paddr\[5:4,1\] = 0" $decode_high "paddr\[3:2\] = 0" $decode_mid] {
  puts [format "eco: tap %-22s %s (%d loads)" $what [$net getName] [llength [loads $net]]]
}

# ============================================================================
# Spare cells
# ============================================================================

set core_clock [clock_root $flag]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_(nand|nor|inv|flop)$} [$inst getName] -> cluster role]} {
    dict set clusters $cluster $role $inst
  }
}
set core_clock [clock_root [register u_core.u_apb.acknowledge]]

# A cell is free while every input is on its cluster's tie net
proc free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_*_tie_*_net [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return [expr {[output_net $inst] eq "" || [output_net $inst] eq "NULL"}]
}

# The free cell of a kind nearest a point; a flop must be on the given clock
set used {}
proc spare {role x y {clock ""}} {
  set best ""
  dict for {cluster cells} $::clusters {
    set inst [dict get $cells $role]
    if {![free $inst] || $inst in $::used} continue
    if {$clock ne "" && [clock_root $inst] ne $clock} continue
    lassign [centre $inst] cell_x cell_y
    set reach [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $reach < $best_reach} {
      set best $inst
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "eco: no free $role left"
  }
  lappend ::used $best
  return $best
}

proc place_of {net} {
  centre [[driver $net] getInst]
}

# The seen flop sits between the clamp event and the snapshot edge, the
# snapshot flop beside the snapshot edge, and the pclk gates beside the flag.
lassign [place_of $event] event_x event_y
lassign [place_of $take] take_x take_y
lassign [centre $flag] flag_x flag_y
lassign [centre [$id_pin getInst]] read_x read_y

set seen      [spare flop [expr {($event_x + $take_x) / 2}] [expr {($event_y + $take_y) / 2}] $core_clock]
lassign [centre $seen] seen_x seen_y
set seen_nor  [spare nor $seen_x $seen_y]
set seen_or   [spare inv $seen_x $seen_y]
set snapshot  [spare flop $take_x $take_y $core_clock]
lassign [centre $snapshot] snapshot_x snapshot_y
set carry     [spare inv $snapshot_x $snapshot_y]
set qualify   [spare nand $flag_x $flag_y]
set new_event [spare nor $flag_x $flag_y]
set any_event [spare nor $flag_x $flag_y]
set set_term  [spare inv $flag_x $flag_y]
set revision  [spare nand $read_x $read_y]

# ============================================================================
# Connections
# ============================================================================

set touched {}

proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_$name]
  touch $net
  return $net
}

# Moves a pin from its tie or old net onto a net. The spare cells are kept
# from repair, which also bars these edits until the mark is lifted.
proc join_pin {inst pin net} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
  puts "eco: [$inst getName]/$pin on [$net getName]"
}

global_route -start_incremental

# ---- clk_core --------------------------------------------------------------

lassign [centre $seen] x y
set event_tap  [tap $event $x $y 2]
set take_seen  [tap $take $x $y 1]
set reset_seen [tap $apb_reset $x $y 1]
set seen_q     [new_net clamp_seen]
set seen_nor_y [new_net clamp_seen_nor]
set seen_next  [new_net clamp_seen_next]
join_pin $seen Q $seen_q
join_pin $seen SCE $take_seen
join_pin $seen SCD $event_tap
join_pin $seen D $seen_next
join_pin $seen RESET_B $reset_seen
join_pin $seen_nor A $seen_q
join_pin $seen_nor B $event_tap
join_pin $seen_nor Y $seen_nor_y
join_pin $seen_or A $seen_nor_y
join_pin $seen_or Y $seen_next

lassign [centre $snapshot] x y
set take_snapshot  [tap $take $x $y 1]
set reset_snapshot [tap $apb_reset $x $y 1]
set snapshot_q [new_net snapshot_clamp_seen]
join_pin $snapshot Q $snapshot_q
join_pin $snapshot SCE $take_snapshot
join_pin $snapshot SCD $seen_q
join_pin $snapshot D $snapshot_q
join_pin $snapshot RESET_B $reset_snapshot

# ---- pclk ------------------------------------------------------------------

set carry_y   [new_net clamp_carry]
set qualify_y [new_net clamp_qualify]
set new_y     [new_net clamp_new_event]
set any_y     [new_net clamp_any_event]
set set_y     [new_net clamp_set]
join_pin $carry A $snapshot_q
join_pin $carry Y $carry_y
lassign [centre $qualify] x y
join_pin $qualify A [tap $capture $x $y 1]
join_pin $qualify B $mirror_valid
join_pin $qualify Y $qualify_y
join_pin $new_event A $qualify_y
join_pin $new_event B $carry_y
join_pin $new_event Y $new_y
join_pin $any_event A $old_set
join_pin $any_event B $new_y
join_pin $any_event Y $any_y
join_pin $set_term A $any_y
join_pin $set_term Y $set_y
join_pin $flag_or B1 $set_y

# ---- revision ----------------------------------------------------------------

set revision_y [new_net config_revision]
join_pin $revision A $decode_high
join_pin $revision B $decode_mid
join_pin $revision Y $revision_y
join_pin [$id_pin getInst] [[$id_pin getMTerm] getName] $revision_y

# ============================================================================
# Routing
# ============================================================================

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $out/eco_antennas.rpt

# ============================================================================
# Record
# ============================================================================

set record [open $out/eco_cells.csv w]
puts $record "role,cell,master,x_um,y_um,clock"
foreach {role inst} [list seen $seen seen-nor $seen_nor seen-or $seen_or snapshot $snapshot carry $carry \
                          qualify $qualify new-event $new_event any-event $any_event set $set_term revision $revision] {
  lassign [centre $inst] x y
  set clock ""
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock "[[pin_net $inst CLK] getName] from [clock_root $inst]"
  }
  puts $record [format "%s,%s,%s,%.2f,%.2f,%s" $role [$inst getName] [[$inst getMaster] getName] $x $y $clock]
}
close $record

set record [open $out/eco_nets.txt w]
foreach net [lsort -unique [lmap net $touched { $net getName }]] {
  puts $record $net
}
close $record
puts "eco: [llength $touched] nets touched, [llength $used] spare cells used"

set physical_only [list $bondpad_master {*}$decap_cells {*}$fill_cells sg13g2_antennanp]
write_db      $out/final.odb
write_def     $out/final.def
write_verilog -remove_cells [list $bondpad_master] $out/final.v
write_verilog -remove_cells $physical_only $out/final_logic.v

estimate_parasitics -global_routing
report_stage_timing eco
report_sram_leads eco
report_port_clocks eco
