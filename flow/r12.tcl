# ============================================================================
# r12.tcl : layout settings of release 1.2, read after flow/config.tcl
# ============================================================================

# The placer keeps the buffers of its own timing repair, so that each of its
# timing passes weights the nets of the paths that repair leaves failing
# rather than of all the unrepaired ones.
set place_keep_repair 1

# One delay cell on each leaf of a branch's pin registers where the lead
# falls short, rather than a buffer a leaf and a try with a delay cell behind
# it: the release 1.0 leaf buffers drew 4.0 of the branches' 5.4 mW.
set sram_leaf_cells   delay
# A delay cell's single-strength output drove a full leaf to 159 ps of
# clock slew at the typical corner, over the specification's 150 ps: a
# buffer of twice the strength stands behind each one and drives the leaf.
set sram_leaf_drive   sg13g2_buf_2

# The lead is aimed higher at the tree stage, and the trim stage sets it
# again on the routed database, which the window allows since the routed
# lead no longer has to stay below it unset. The longer lead clears more of
# the SRAMs' input hold.
set sram_clock_lead   0.85
set sram_trim_aim     0.9

# Repair aims at the setup slack of release 1.0, which the placement with
# the placer's buffers does not reach by itself on the mixer loop.
set setup_margin      1.4

# The router found its tightest area at 102 to 105% of what detailed
# routing can fill, between the two weight SRAMs, where the placer's own
# estimate read 0.98 of its target. The placer is asked for less there.
set place_options     {-routability_target_rc_metric 0.9}
set route_area_report 1

# Hold is repaired on placement and global-route parasitics with 50 ps
# more margin than in release 1.0, since these read up to 80 ps more slack
# at SRAM pins than extraction does. A last round on sign-off's extracted
# parasitics (hold.tcl) takes what they still hide, such as a long pad net
# whose wire the global routes price 0.35 ns too slow.
set hold_margin       0.15
set eco_hold_margin   0.15
set spef_hold_margin  0.105
