# ============================================================================
# floorplan.tcl : die, pad ring, rows, tracks and macro placement
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl

read_verilog $::env(NETLIST)
link_design $design

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Rounds down onto a grid that starts at the core origin.
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Finds a macro by its place in the hierarchy (u_model0 and the like).
proc find_macro {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}

# ============================================================================
# Die and core
# ============================================================================

foreach lib [$db getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_width  [$site getWidth]
set row_height  [$site getHeight]

# The core is square and its corners lie on both the site and the row grid,
# so side and margin are whole numbers of the least step common to both.
set a $site_width
set b $row_height
while {$b != 0} {
  lassign [list $b [expr {$a % $b}]] a b
}
set core_step   [expr {$site_width / $a * $row_height}]
set side        [microns [expr {int(ceil($core_side * $dbu / $core_step)) * $core_step}]]

# Pad rows step in whole filler widths from the die corner, so the die side
# is rounded up to that step as well.
set pad_height  [microns [[$db findMaster sg13g2_Corner] getHeight]]
set pad_step    [microns [[$db findMaster sg13g2_Filler200] getWidth]]
set bondpad     [$db findMaster $bondpad_master]
set bond_depth  [microns [$bondpad getHeight]]
set pad_offset  [expr {$sealring_margin + $bond_depth}]
set margin      [snap_up [expr {$pad_offset + $pad_height + $ring_gap}] [microns $core_step]]
set die         [snap_up [expr {$side + 2 * $margin}] $pad_step]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]

set core  [$block getCoreArea]
set x0    [microns [$core xMin]]
set y0    [microns [$core yMin]]
set x1    [microns [$core xMax]]
set y1    [microns [$core yMax]]
puts "floorplan: die $die um, core side $side um at ($x0, $y0), pad rows $pad_offset um in"

# ---- routing tracks --------------------------------------------------------

# Cell pins sit on the site pitch in x and on the Metal1 pitch in y, so all
# routing layers take those two pitches, counted from the core origin.
set x_pitch  [microns $site_width]
set y_pitch  [microns [[$tech findLayer Metal1] getPitch]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer \
    -x_pitch $x_pitch -x_offset [expr {fmod($x0, $x_pitch)}] \
    -y_pitch $y_pitch -y_offset [expr {fmod($y0, $y_pitch)}]
}
make_tracks TopMetal1
make_tracks TopMetal2

# ============================================================================
# Pad ring
# ============================================================================

make_fake_io_site -name pad_site    -width $pad_step   -height $pad_height
make_fake_io_site -name corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $pad_offset

# ---- pads from the pad list ------------------------------------------------

set pads_file [open $::env(PADS_CSV)]
set header    [string trim [gets $pads_file]]
if {$header ne "instance,cell,signal,side,order"} {
  error "floorplan: $::env(PADS_CSV) has the header '$header'"
}
array set side_rows {N IO_NORTH E IO_EAST S IO_SOUTH W IO_WEST}
set pad_count 0
while {[gets $pads_file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split [string trim $line] ","] instance cell signal pad_side order
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "floorplan: pad $instance ($cell) is not in the netlist"
  }
  set row_key [string toupper [string index $pad_side 0]]
  lappend side_pads($row_key) [list $order $instance]
  lappend pad_instances $instance
  incr pad_count
}
close $pads_file
puts "floorplan: $pad_count pads"

# place_pads runs north and south rows from left to right, east and west
# rows from bottom to top, so the pad list's order counts the same way.
foreach row_key {N E S W} {
  set names {}
  foreach entry [lsort -integer -index 0 $side_pads($row_key)] {
    lappend names [lindex $entry 1]
  }
  place_pads -row $side_rows($row_key) -mode uniform {*}$names
}

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row_key {N E S W} {
  place_io_fill -row $side_rows($row_key) {*}$io_fillers
}

# Supply pins go on their nets before the pads are joined by abutment, or
# the ring gets nets of its own that the core grid cannot reach.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# ---- bond pads -------------------------------------------------------------

# One bond pad outside each pad cell, centred on its pad edge and set off
# by the exit length. A supply pad has no pad pin, so its bond pad pin
# joins the pad's own supply net.
set pad_width [microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set bond_x    [expr {($pad_width - [microns [$bondpad getWidth]]) / 2}]
place_bondpad -bond $bondpad_master -offset [list $bond_x [expr {-$bond_depth - $bond_exit}]] {*}$pad_instances

# Set off from its pad, a bond pad no longer joins the pad's net by
# abutment, so each is joined by name: the pad pin's net, or for a supply
# pad the supply that it brings in.
array set supply_of {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] ne $bondpad_master} continue
  set pad      [$block findInst [string range [$bond getName] [string length IO_BOND_] end]]
  set bond_pin [$bond findITerm pad]
  set master   [[$pad getMaster] getName]
  if {[info exists supply_of($master)]} {
    set net [$block findNet $supply_of($master)]
  } else {
    set net [[$pad findITerm pad] getNet]
  }
  if {$net eq "NULL"} {
    error "floorplan: no net for the bond pad of [$pad getName]"
  }
  $bond_pin connect $net
  $bond_pin setSpecial
  if {![info exists supply_of($master)]} {
    $net setSpecial
    [$pad findITerm pad] setSpecial
    foreach bterm [$net getBTerms] {
      $bterm setSpecial
    }
  }
}

# A Metal5 strip joins each bond pad to its pad across the exit gap and
# overlaps both, for signal and supply pads alike. Metal5 keeps the signal
# nets within the routing layers. A signal port's one pin, in place of the
# bond pad's top-metal pin, covers the bond pad on the same layer, and a
# supply takes a TopMetal2 pin on each of its bond pads.
set top_layer    [$tech findLayer Metal5]
set supply_layer [$tech findLayer TopMetal2]
set overlap      [expr {round(2.0 * $dbu)}]
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] ne $bondpad_master} continue
  set net      [[$bond findITerm pad] getNet]
  set bond_box [$bond getBBox]
  set pad_box  [[$block findInst [string range [$bond getName] [string length IO_BOND_] end]] getBBox]
  if {[$pad_box yMin] >= [$bond_box yMax]} {
    set strip [list [$bond_box xMin] [expr {[$bond_box yMax] - $overlap}] [$bond_box xMax] [expr {[$pad_box yMin] + $overlap}]]
  } elseif {[$pad_box yMax] <= [$bond_box yMin]} {
    set strip [list [$bond_box xMin] [expr {[$pad_box yMax] - $overlap}] [$bond_box xMax] [expr {[$bond_box yMin] + $overlap}]]
  } elseif {[$pad_box xMin] >= [$bond_box xMax]} {
    set strip [list [expr {[$bond_box xMax] - $overlap}] [$bond_box yMin] [expr {[$pad_box xMin] + $overlap}] [$bond_box yMax]]
  } else {
    set strip [list [expr {[$pad_box xMax] - $overlap}] [$bond_box yMin] [expr {[$bond_box xMin] + $overlap}] [$bond_box yMax]]
  }
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $top_layer {*}$strip NONE

  # A supply net takes one TopMetal2 pin on each of its bond pads
  if {[$net getSigType] ne "SIGNAL"} {
    set supply [$net getName]
    set bterm  [$block findBTerm $supply]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $supply]
      $bterm setIoType INPUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $supply_layer [$bond_box xMin] [$bond_box yMin] [$bond_box xMax] [$bond_box yMax]
    $pin setPlacementStatus FIRM
    continue
  }

  foreach bterm [$net getBTerms] {
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top_layer [$bond_box xMin] [$bond_box yMin] [$bond_box xMax] [$bond_box yMax]
    $pin setPlacementStatus FIRM
  }
}

remove_io_rows

# ============================================================================
# Macros
# ============================================================================

set row_step  [microns $row_height]
set keepout_x [snap_up [expr {$side * sqrt($keepout_fraction)}] $x_pitch]
set keepout_y [snap_up [expr {$side * sqrt($keepout_fraction)}] $row_step]
set keepout   [list [expr {$x1 - $keepout_x}] [expr {$y1 - $keepout_y}] $x1 $y1]

set model     [find_macro u_model0]
set model_w   [microns [[$model getMaster] getWidth]]
set model_h   [microns [[$model getMaster] getHeight]]
set weight    [find_macro u_weight0]
set weight_w  [microns [[$weight getMaster] getWidth]]
set weight_h  [microns [[$weight getMaster] getHeight]]
set fifo      [find_macro u_fifo_in]
set fifo_w    [microns [[$fifo getMaster] getWidth]]
set fifo_h    [microns [[$fifo getMaster] getHeight]]
set procmon   [find_macro u_procmon]
set procmon_w [microns [[$procmon getMaster] getWidth]]
set procmon_h [microns [[$procmon getMaster] getHeight]]

if {$procmon_w > $keepout_x || $procmon_h > $keepout_y} {
  error "floorplan: u_procmon ($procmon_w x $procmon_h) does not fit the keep-out ($keepout_x x $keepout_y)"
}

# ---- macro positions -------------------------------------------------------

# Models 0 to 2 line the south edge with their pins turned north (MX), and
# the others face south, so every SRAM's pins look into the logic between.
# The weights sit just below the middle with the mixer band under them, the
# input FIFO halfway between them and the north row, and the output FIFO
# one channel below the keep-out. The weights split the width into three
# equal gaps: with only the minimum channel between them, the routes of
# both pin rows crowd its mouth (about 1,500 tracks of global overflow).
set middle_x   [snap [expr {($side - $model_w) / 2}] $x_pitch]
set east_x     [snap [expr {$side - $model_w}] $x_pitch]
set north_y    [snap [expr {$side - $model_h}] $row_step]
set north_gap  [expr {($side - $keepout_x - 2 * $model_w) / 2}]
set model4_x   [snap [expr {$model_w + $north_gap}] $x_pitch]
set weight_gap [expr {($side - 2 * $weight_w) / 3}]
set weight0_x  [snap $weight_gap $x_pitch]
set weight1_x  [snap [expr {2 * $weight_gap + $weight_w}] $x_pitch]
set weight_y   [snap [expr {$side / 2 - $weight_h}] $row_step]
set fifo_in_y  [snap [expr {($side / 2 + $north_y) / 2 - $fifo_h / 2}] $row_step]
set fifo_out_x [snap [expr {$side - $fifo_w}] $x_pitch]
set fifo_out_y [snap [expr {$side - $keepout_y - $channel_min - $fifo_h}] $row_step]
set procmon_x  [expr {$side - $procmon_w}]
set procmon_y  [expr {$side - $procmon_h}]

set placements [list \
  u_model0    0            0            MX \
  u_model1    $middle_x    0            MX \
  u_model2    $east_x      0            MX \
  u_model3    0            $north_y     R0 \
  u_model4    $model4_x    $north_y     R0 \
  u_weight0   $weight0_x   $weight_y    R0 \
  u_weight1   $weight1_x   $weight_y    R0 \
  u_fifo_in   0            $fifo_in_y   R0 \
  u_fifo_out  $fifo_out_x  $fifo_out_y  R0 \
  u_procmon   $procmon_x   $procmon_y   R0]

set macros {}
foreach {name x y orient} $placements {
  if {$name eq "u_model4" && $models < 5} continue
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list [expr {$x0 + $x}] [expr {$y0 + $y}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend macros $inst
}

# ---- channels --------------------------------------------------------------

set boxes {}
foreach inst $macros {
  if {$inst eq $procmon} continue
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
lappend boxes [list keep-out {*}$keepout]
foreach first $boxes {
  lassign $first name ax0 ay0 ax1 ay1
  if {$ax0 < $x0 || $ay0 < $y0 || $ax1 > $x1 || $ay1 > $y1} {
    error "floorplan: $name leaves the core"
  }
  foreach second $boxes {
    lassign $second other bx0 by0 bx1 by1
    if {[string compare $name $other] >= 0} continue
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
    if {$gap < $channel_min - 1e-3} {
      error "floorplan: $name and $other are [format %.1f $gap] um apart"
    }
  }
}

# ---- rows and blockages ----------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
create_blockage -region $keepout

# ============================================================================
# Scan flops
# ============================================================================

# Flops are swapped before the power grid is built, since scan replacement
# on this kit has crashed on a design with a grid.
scan_replace_flops

write_db  $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
