# ============================================================================
# picture.tcl : layout picture of the placed design
# ============================================================================

set flow_dir   [file dirname [info script]]
set views_only 1
source $flow_dir/setup.tcl

read_def $::env(DEF)

# Supply nets hidden, or the grid covers the cells
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
