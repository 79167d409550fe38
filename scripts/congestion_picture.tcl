# ============================================================================
# congestion_picture.tcl : global-route congestion map around a point
# ============================================================================

# The router cannot draw and the viewer cannot open the router's database, so
# the script runs twice. With DB set, the router routes the tree stage again
# and writes its gcell grid around the window to GRID. Without it, the viewer
# reads the same stage's DEF and GRID and draws IMAGE.

set script_dir [file dirname [info script]]
set flow_dir   [file join $script_dir .. flow]

set center_x [expr {double($::env(X))}]
set center_y [expr {double($::env(Y))}]
set side     [expr {[info exists ::env(SIDE)] ? double($::env(SIDE)) : 400.0}]
set x_min    [expr {$center_x - $side / 2}]
set y_min    [expr {$center_y - $side / 2}]
set x_max    [expr {$center_x + $side / 2}]
set y_max    [expr {$center_y + $side / 2}]

# ============================================================================
# Congestion grid
# ============================================================================

if {[info exists ::env(DB)]} {
  source $flow_dir/config.tcl
  read_db $::env(DB)
  set_thread_count $::env(THREADS)
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -verbose

  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set step   [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

  # One line a gcell: the usage and capacity of all four layers together,
  # the tracks that the adjustments hold back counted as used
  set out [open $::env(GRID) w]
  puts $out "grid [lindex $grid_x 0] [lindex $grid_y 0] $step [llength $grid_x] [llength $grid_y]"
  set layers {Metal2 Metal3 Metal4 Metal5}
  set cells  0
  for {set x 0} {$x < [llength $grid_x]} {incr x} {
    set left [expr {double([lindex $grid_x $x]) / $dbu}]
    if {$left + $step / $dbu < $x_min || $left > $x_max} continue
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
      set bottom [expr {double([lindex $grid_y $y]) / $dbu}]
      if {$bottom + $step / $dbu < $y_min || $bottom > $y_max} continue
      set capacity 0.0
      set usage    0.0
      foreach name $layers {
        set layer    [$tech findLayer $name]
        set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
        set usage    [expr {$usage + [$grid getUsage $layer $x $y]}]
      }
      puts $out "$x $y $capacity $usage"
      incr cells
    }
  }
  close $out
  if {$cells == 0} {
    error "congestion picture: no gcell inside the window"
  }
  puts "congestion picture: $cells gcells written to $::env(GRID)"
  exit
}

# ============================================================================
# Picture
# ============================================================================

# The viewer runs with its window open, the only way its congestion map is
# filled, so an error must end it rather than leave it waiting. Its exit
# status is lost that way, and the missing image tells the failure.
if {[catch {
  set views_only 1
  source $flow_dir/setup.tcl
  read_def $::env(DEF)
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set in    [open $::env(GRID)]
  lassign [gets $in] tag origin_x origin_y step count_x count_y
  if {$tag ne "grid"} {
    error "congestion picture: $::env(GRID) has no grid line"
  }
  set grid [odb::dbGCellGrid_create $block]
  $grid addGridPatternX $origin_x $count_x $step
  $grid addGridPatternY $origin_y $count_y $step

  # The map takes the worse of the two directions of a gcell. The totals go
  # on one horizontal layer alone, so that the map shows the whole stack.
  set total_layer [$tech findLayer Metal3]
  set cells 0
  while {[gets $in line] >= 0} {
    lassign $line x y capacity usage
    $grid setCapacity $total_layer $x $y $capacity
    $grid setUsage    $total_layer $x $y $usage
    incr cells
  }
  close $in
  if {$cells == 0} {
    error "congestion picture: $::env(GRID) holds no gcell"
  }

  # Below 50 % the map stays clear, so the cells show through
  gui::set_heatmap Routing DisplayMin 50
  gui::set_heatmap Routing DisplayMax 100
  gui::set_heatmap Routing Alpha      120
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild

  # Pins and rails hidden, or they bury the map
  save_image -area [list $x_min $y_min $x_max $y_max] -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(IMAGE)
} message]} {
  puts stderr $message
  exit 1
}
exit
