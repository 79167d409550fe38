# ============================================================================
# r14.tcl : layout settings of release 1.4, the clock-gated chip
# ============================================================================

# Read after flow/r12.tcl: release 1.4 starts from release 1.2's settings.

# ---- lead trim -------------------------------------------------------------

# The trim stage measures each lead as the clock report does: late arrivals
# with the derates, over the pin registers on the port's own clock. It
# leaves a branch up to its tolerance off the aim, and the nets of the
# changed cells are routed again after it, so the aim keeps 0.06 ns below
# the window's upper end of 1.0 ns.
set sram_trim_measure   late
set sram_trim_registers clock
set sram_trim_aim       0.94
set sram_trim_tolerance 0.03
set sram_trim_ceiling   0.98

# ---- timing repair ---------------------------------------------------------

# The tree stage's setup repair rebuilt cones of the mixer's logic between
# the two weight SRAMs, 1,800 cells more than in release 1.2, and the global
# routes there ended at 108% of what detailed routing can fill. Setup repair
# therefore swaps no pins, which also leaves the cones as synthesis built them.
set setup_repair_options {-skip_pin_swap}
