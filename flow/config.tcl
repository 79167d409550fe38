# ============================================================================
# config.tcl : floorplan inputs of the Aubisque chip
# ============================================================================

# ---- design ----------------------------------------------------------------

set design            aubisque
set models            5

# ---- die and core ----------------------------------------------------------

# The core side is rounded up to whole 30.24 um steps (2,298.24 um here), where
# sites and rows both line up.
set core_side         2290.0
set ring_gap          60.0

# Each side of the die holds, from the outside in: the seal ring's margin,
# the bond pads, the pad cells and the gap for the core ring.
set sealring_margin   70.0
set bondpad_master    bondpad_70x70

# The kit recommends 7 um of exit metal where a pad's metal leaves the bond
# pad opening. The bond pads stand that far out into the seal ring's
# margin, which leaves 26 um to the ring, and the merged GDS fills the gap.
set bond_exit         7.0

# ---- macros and keep-out ---------------------------------------------------

set macro_halo        20.0
set channel_min       80.0
set keepout_fraction  0.1

# ---- placement and scan ----------------------------------------------------

set place_density     0.62
# Release 1.0 drops the buffers of the placer's own timing repair (1 keeps them)
set place_keep_repair 0
set place_options     {}
set scan_chains       8

# ---- clock tree ------------------------------------------------------------

set cts_cluster_size  8

# The specification's clock slew limit is 150 ps at the typical corner; the
# tree aims under it at register pins, so that the spare flops and the
# delayed SRAM pin-register leaves added later keep it.
set cts_sink_slew     0.15
# The lead is set on the tree's placement parasitics, and grows by 0.05 to
# 0.25 ns once the wires are routed, so it aims below the specification's
# 0.6 to 1.0 ns window's middle.
set sram_clock_lead   0.7
set sram_clock_buffer sg13g2_buf_4
set sram_branch_step  700.0
set sram_branch_cell  sg13g2_buf_16
# A branch may start on a tap whose arrival and length allowance lie up to
# this far past its wanted start; the tree stage then measures the lead and
# moves to an earlier tap where it falls short by more than the shortfall
set sram_tap_margin   0.0
set sram_tap_shortfall 0.25
# Branches on one tap share its buffer (1), or each gets a buffer of its own
# (0), so that a later branch does not load the ones before it
set sram_tap_shared   1
# A branch's short lead is made up on its pin registers' leaves: in release
# 1.0 a buffer a leaf and a try, with a delay cell behind it for more than
# 0.15 ns ("buffer"), or one delay cell a leaf, resized by later tries ("delay")
set sram_leaf_cells   buffer
# In the "delay" mode, the most clock pins that one leaf delay cell drives;
# a leaf with more gets a cell for each share (0: no limit)
set sram_leaf_pins    0
# In the "delay" mode, where the nearest cell leaves a branch short or over
# by more than the tolerance, a share of its leaves takes the next cell
set sram_leaf_share   0
# 1 spreads that share evenly over the branch's leaves rather than taking
# the first ones, which belong to one port's pin registers
set sram_leaf_share_spread 0
# Widest span in um of the pins under one leaf delay cell, 0 for none
set sram_leaf_span    0
# Lead that the trim stage sets on the routed database at the slow corner,
# where a release's layout runs it (release 1.0 does not)
set sram_trim_aim     0.9
# Arrival by which the trim stage measures a lead: "middle" of early and
# late (release 1.2), or "late" with the derates, as the clock report that
# judges the window takes it
set sram_trim_measure middle
# Pin registers that the trim stage counts: "all" that start a path into
# the port, or those on the port's "clock" only, as the clock report counts
set sram_trim_registers all
# Band around the aim in which the trim stage leaves a branch's mean lead,
# and the highest single port lead it leaves ("" for no bound)
set sram_trim_tolerance 0.05
set sram_trim_ceiling   ""
# 1 trims the leads in the route stage too, ahead of its hold repair
set route_lead_trim   0

# ---- timing repair ---------------------------------------------------------

set setup_margin      0.05
# Further options of every setup repair, after placement, the tree and the
# global routes
set setup_repair_options {}
set hold_margin       0.1
# Hold margin of the tree stage alone, if other than hold_margin
set tree_hold_margin  ""

# ---- spare cells -----------------------------------------------------------

# Clusters are planned this close to each flop, so that legalization may
# move them and the reach still holds.
set spare_reach       150.0
set spare_aim         130.0
set spare_pitch       180.0
set channel_max       400.0
set spare_cells       {nand sg13g2_nand2_1 nor sg13g2_nor2_1 inv sg13g2_inv_1 flop sg13g2_sdfrbpq_1}
set spare_load_cost  40.0

# ---- routing ---------------------------------------------------------------

set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin    20
# The final global route's tightest area is printed where this is set
set route_area_report 0
set sram_diode_reach  100.0
set decap_cells       {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells        {sg13g2_fill_2 sg13g2_fill_1}

# ---- routed repair ---------------------------------------------------------

set eco_rounds        3
# Hold on the routed design is read from global-route parasitics, which
# read 30 to 80 ps more hold slack than extraction at the SRAM pins. A
# round of repair runs below this margin.
set eco_hold_margin   0.08
# Margin of the round on extracted parasitics, where a layout runs it
set spef_hold_margin  0.13

# ---- release settings --------------------------------------------------------

# The values above are release 1.0's. A later release's layout reads its own
# files after them, named in order by LAYOUT_SETTINGS, so that no change made
# for it reaches the release 1.0 layout. A grade lists its release's file
# first and its own after it.
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  foreach settings_file $::env(LAYOUT_SETTINGS) {
    source $settings_file
  }
  unset -nocomplain settings_file
}
