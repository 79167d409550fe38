# ============================================================================
# pdn.tcl : core ring, rails, straps and macro grids
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
read_db $::env(LAYOUT_DIR)/1_floorplan.odb
source $flow_dir/setup.tcl

# ---- supply nets -----------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

set ring_width 10.0

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings 6.0 -core_offsets 8.0

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -pitch 100.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0  -pitch 100.0 -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Macro grids
# ============================================================================

# SRAM supply pins run upright on Metal4, out of reach of the core grid:
# Metal5 straps cross them and climb to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The process monitor brings its supplies as Metal5 combs
define_pdn_grid -name procmon -macro -cells {aubisque_procmon} -grid_over_boundary
add_pdn_connect -grid procmon -layers {Metal5 TopMetal1}

# pdngen warns here that the grid is cut off from the pads, which holds
# until the pad straps below are drawn.
pdngen

# ============================================================================
# Pad connections
# ============================================================================

# The pdngen pad option taps the ring bus of every pad and filler and skips
# the VDD pads' own pins, so the ten supply pads are joined here instead.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set strap    [expr {round($ring_width * $dbu)}]

# Wide top-metal spacing of the kit
set spacing  [expr {round(5.0 * $dbu)}]

# The ring's own corner via joins a strap as wide as the ring
foreach via [$block getVias] {
  set box [$via getBBox]
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
      && [$box getDX] == $strap && [$box getDY] == $strap} {
    set ring_via $via
  }
}
if {![info exists ring_via]} {
  error "pdn: the ring has no TopMetal1 to TopMetal2 via of $ring_width um"
}

# The ring segment of a net along one side of the die: its long wire there
# that lies wholly between core and pads
proc ring_segment {net side} {
  set core [[ord::get_db_block] getCoreArea]
  set best ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      switch $side {
        S { set outside [expr {[$sbox yMax] <= [$core yMin] && [$sbox getDX] > [$core dx]}] }
        N { set outside [expr {[$sbox yMin] >= [$core yMax] && [$sbox getDX] > [$core dx]}] }
        W { set outside [expr {[$sbox xMax] <= [$core xMin] && [$sbox getDY] > [$core dy]}] }
        E { set outside [expr {[$sbox xMin] >= [$core xMax] && [$sbox getDY] > [$core dy]}] }
      }
      if {$outside} {
        set best $sbox
      }
    }
  }
  if {$best eq ""} {
    error "pdn: no [$net getName] ring on side $side"
  }
  return $best
}

# Another net's wire, or a strap of the net's own grid, whose via at the
# ring would overlap the pad strap's and break the cut spacing
proc strap_blocked {net layer x0 y0 x1 y1} {
  foreach other [[ord::get_db_block] getNets] {
    if {![$other isSpecial]} continue
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        if {$other eq $net && [$sbox getWireShapeType] ne "STRIPE"} continue
        if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

proc pad_strap {inst net_name pin_name} {
  global strap spacing ring_via
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set net   [$block findNet $net_name]
  set pad   [$inst getBBox]

  # Side of the die and the pad's half that faces the core
  set side    [lindex [lsort -integer -index 1 [list \
    [list S [expr {[$pad yMin] - [$die yMin]}]] [list N [expr {[$die yMax] - [$pad yMax]}]] \
    [list W [expr {[$pad xMin] - [$die xMin]}]] [list E [expr {[$die xMax] - [$pad xMax]}]]]] 0 0]
  set upright [expr {$side in {S N}}]
  set ring    [ring_segment $net $side]
  set inner   [dict get [list S [$pad yMax] N [$pad yMin] W [$pad xMax] E [$pad xMin]] $side]
  set depth   [expr {$upright ? [$pad getDY] : [$pad getDX]}]

  # Core-side pin shape on the highest layer
  set pin ""
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    set centre [expr {$upright ? [$rect yCenter] : [$rect xCenter]}]
    if {abs($centre - $inner) > $depth / 2} continue
    if {$pin eq "" || [$layer getRoutingLevel] > [$pin_layer getRoutingLevel]} {
      set pin       $rect
      set pin_layer $layer
    }
  }

  # Strap from the pin to the far edge of the ring segment
  if {$upright} {
    lassign [list [$pin yMin] [$pin yMax] [$ring yMin] [$ring yMax]] pin_lo pin_hi ring_lo ring_hi
    lassign [list [$pin xMin] [$pin xMax]] span_lo span_hi
  } else {
    lassign [list [$pin xMin] [$pin xMax] [$ring xMin] [$ring xMax]] pin_lo pin_hi ring_lo ring_hi
    lassign [list [$pin yMin] [$pin yMax]] span_lo span_hi
  }
  set lo [expr {min($pin_lo, $ring_lo)}]
  set hi [expr {max($pin_hi, $ring_hi)}]

  # The pin's own layer unless another net's ring is in the way there, and
  # a few strap widths off the pad centre if a strap of the grid is
  set other_layer [$tech findLayer [expr {[$pin_layer getName] eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]]
  set centre      [expr {($span_lo + $span_hi) / 2}]
  foreach try_layer [list $pin_layer $other_layer] {
    set placed 0
    for {set step 0} {$step < 6} {incr step} {
      set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * ($strap + $spacing)}]
      set a [expr {$centre + $offset - $strap / 2}]
      set b [expr {$a + $strap}]
      if {$a < $span_lo || $b > $span_hi} continue
      set box [expr {$upright ? [list $a $lo $b $hi] : [list $lo $a $hi $b]}]
      lassign $box x0 y0 x1 y1
      if {![strap_blocked $net $try_layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
            [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]} {
        set placed 1
        break
      }
    }
    if {$placed} {
      set layer $try_layer
      break
    }
  }
  if {!$placed} {
    error "pdn: no room for the $net_name strap of [$inst getName]"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 PADRING
  set middle [expr {($a + $b) / 2}]
  if {$layer ne $pin_layer} {
    set along [expr {($pin_lo + $pin_hi) / 2}]
    odb::dbSBox_create $swire $ring_via {*}[expr {$upright ? [list $middle $along] : [list $along $middle]}] PADRING
  }
  if {$layer ne [$ring getTechLayer]} {
    set along [expr {($ring_lo + $ring_hi) / 2}]
    odb::dbSBox_create $swire $ring_via {*}[expr {$upright ? [list $middle $along] : [list $along $middle]}] PADRING
  }
  puts "pdn: [$inst getName] joins $net_name on [$layer getName], side $side"
}

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { pad_strap $inst VDD vdd }
    sg13g2_IOPadVss { pad_strap $inst VSS vss }
  }
}

# The pads feed the grid, and the nets have no ports to stand as terminals
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

write_db  $::env(LAYOUT_DIR)/2_pdn.odb
write_def $::env(LAYOUT_DIR)/2_pdn.def
