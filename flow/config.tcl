# ============================================================================
# config.tcl : floorplan inputs of the Aubisque chip
# ============================================================================

# ---- design ----------------------------------------------------------------

set design            aubisque
set models            5

# ---- die and core ----------------------------------------------------------

# The core side is rounded up to whole 30.24 um steps (2,268 um here), where
# sites and rows both line up.
set core_side         2260.0
set ring_gap          60.0

# ---- macros and keep-out ---------------------------------------------------

set macro_halo        20.0
set channel_min       80.0
set keepout_fraction  0.1

# ---- placement and scan ----------------------------------------------------

set place_density     0.62
set scan_chains       8
