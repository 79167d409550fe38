# ============================================================================
# r13.tcl : layout settings of the 120 MHz grade
# ============================================================================

# Read after flow/r12.tcl: the grade starts from release 1.2's settings.

# ---- clock tree and lead trim ----------------------------------------------

# The trim stage measures each lead as the clock report does, with late
# arrivals and the derates, so that the lead it sets is the one that the
# window judges.
set sram_trim_measure late

# ---- timing repair ---------------------------------------------------------

# Repair aims at the grade's setup target at 8.333 ns.
set setup_margin      0.2
