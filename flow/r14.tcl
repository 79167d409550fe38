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

# ---- clock tree ------------------------------------------------------------

# The gated registers made port B's pin registers of u_model3 lead by 1.087
# ns against port A's 0.915 ns on the same branch in the first release run:
# the leaves' share of the next delay cell went to the first leaves in the
# order of the pin registers, which put it on one port. The share is spread.
set sram_leaf_share_spread 1

# A delay cell drove its pin registers at 167 to 185 ps of clock slew at the
# typical corner where they lay up to 115 um apart, over the limit of 150
# ps, with five pins and with three alike. A delay cell takes pins within 40
# um of each other, five at most as in release 1.2.
set sram_leaf_span 40
