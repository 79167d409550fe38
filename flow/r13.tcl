# ============================================================================
# r13.tcl : layout settings of the 120 MHz grade
# ============================================================================

# Read after flow/r12.tcl: the grade starts from release 1.2's settings.

# ---- clock tree and lead trim ----------------------------------------------

# The trim stage measures each lead as the clock report does, with late
# arrivals and the derates, so that the lead it sets is the one that the
# window judges. On that measure release 1.2's aim of 0.9 ns reads about
# 0.95 ns, and aiming there keeps release 1.2's physical leads: a lower lead
# takes setup from the stage 5 paths into the write pin registers and adds
# hold buffers at SRAM inputs.
set sram_trim_measure   late
set sram_trim_aim       0.965
set sram_trim_tolerance 0.03
set sram_trim_ceiling   1.0
# The route stage repairs hold on global routes before the trim stage. It
# trims the leads first, so that its repair sees the leads that the trim
# stage keeps: cutting a lead after that repair added 212 to 387 hold
# buffers in the ECO stage.
set route_lead_trim     1

# SRAM inputs take fewer hold buffers where a branch starts on a net of the
# register tree than at the pad, and the tree stage's length allowance is
# coarse: a tap may lie up to 0.2 ns past the wanted start on that
# allowance, the stage's measured lead deciding, and each branch on a tap
# gets a buffer of its own.
set sram_tap_margin     0.2
set sram_tap_shared     0

# ---- timing repair ---------------------------------------------------------

# Repair aims 0.1 ns above the grade's setup target at 8.333 ns, so that
# the difference between its parasitics and extraction cannot take an
# endpoint under the target.
set setup_margin      0.3
