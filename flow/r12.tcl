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
# A delay cell's single-strength output drove a leaf of eight pins to 159
# ps of clock slew at the typical corner, over the specification's 150 ps,
# and one of five to at most 134 ps on extracted parasitics: a leaf of more
# than five pins gets two delay cells, each driving half of it.
set sram_leaf_pins    5

# The lead is aimed higher at the tree stage, and the trim stage sets it
# again on the routed database, which the window allows since the routed
# lead no longer has to stay below it unset. The longer lead clears more of
# the SRAMs' input hold. The tree stage aims at the trim stage's lead, since
# the hold repair of the tree stage sees the tree stage's lead: at 0.85 ns,
# with leads accepted down to 0.80 ns, it put 360 more buffers on SRAM
# inputs than a run whose leads happened to land 0.05 ns higher.
set sram_clock_lead   0.9
# The delay cells differ by up to 0.33 ns, so that the nearest one left
# branches up to 0.14 ns short of the aim: a share of the leaves then takes
# the next cell, which sets the branch's mean lead in finer steps.
set sram_leaf_share   1
set sram_trim_aim     0.9

# Repair aims at the setup target of release 1.2. At 1.4 ns, the setup
# slack of release 1.0, it added 120 to 160 more repair buffers for
# routed slack that still read 1.5 ns at 1.3.
set setup_margin      1.3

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
# The tree stage repairs only what misses on placement parasitics: with
# the full margin there, 1,500 of the hold buffers went in before routing,
# and the global routes then found 400 to 550 endpoints short all the same.
# Left to the route stage, which repairs on global routes after the lead
# is set, the design took 230 to 300 fewer hold buffers.
set tree_hold_margin  0.0
set eco_hold_margin   0.15
set spef_hold_margin  0.105
