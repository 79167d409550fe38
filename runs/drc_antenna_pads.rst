.. ===========================================================================
.. drc_antenna_pads.rst : extra DRC rules, strict antennas and pad exits
.. ===========================================================================

=========================================
Extra DRC rules, strict antennas and pads
=========================================

1. Runs
=======

The whole sign-off runs the kit's main DRC deck with density, and leaves the
extra rules out on a design of this size. The kit's antenna deck counts a net as
protected once a diode is joined to it through any metal. The runs below close
those gaps on the merged GDS, each once, outside CI. The table lists them.

======================================  =====================  =================================================
Run                                     Layout                 Result
======================================  =====================  =================================================
extra rules, ``aubisque_extra.toml``    ``e3baeb0``            0 markers in the six extra decks, 2,612 s
main deck, ``--only drc,lvs``           trial with exit metal  0 markers, no Pad.fR marker, LVS passes
strict antenna deck                     ``e3baeb0``            0 nets over 200, 2,017 s
strict antenna deck                     trial, no SRAM diodes  0 nets over 200, 1,778 s
extra rules, ``aubisque_extra.toml``    release 1.0            0 markers in every deck, no Pad.fR, 3,172 s
strict antenna deck                     release 1.0            0 nets over 200, 1,941 s
======================================  =====================  =================================================

2. Extra rules
==============

``signoff run signoff/aubisque_extra.toml --only drc`` runs the main deck and the
kit's extra rules (``decks.extra_rules = true``) on the final GDS, in its own
output folder. On the layout of commit ``e3baeb0`` every extra deck ended with
no marker (``extra0`` to ``extra5``, "Number of DRC errors for maximum rule set:
0"). The only markers of that run were the 885 Pad.fR markers of section 4,
which sign-off notes and does not count.

3. Strict antenna deck
======================

``make antenna-strict`` builds a copy of the kit's antenna deck at run time in
which each metal level's ratio counts only where no diode is joined at that
level, and the single diode flag is held at zero, as the sign-off command's
closing notes for ihp-sg13g2 describe. A ratio over 220 fails the check, and a
marker whose ratio cannot be read fails it too. ``make antenna-strict-fault``
plants a transistor gate on a 20 x 20 um Metal1 plate and sees the check fail
(ratio 6,154 on every level).

The first layout placed 3,417 diodes, one beside every SRAM input and beside
every gate that an SRAM output drives, on the belief that the SRAM views carry
no antenna figures. They do: every SRAM pin has ``ANTENNAGATEAREA``,
``ANTENNAPARTIALMETALAREA`` and ``ANTENNAMAXAREACAR``, which antenna repair
reads. The blanket diodes were removed, and the strict deck on the trial
layout without them found no net over 200. Sign-off's own antenna check,
which weighs a net's driver otherwise than the router's, then found one SRAM
address pin at 222, so a diode now stands beside each SRAM input whose driver
is more than 100 um away, and one beside the placeholder's input (section 6).

4. Pad.fR
=========

Pad.fR is a recommended rule of the kit: where a pad's metal leaves the bond
pad opening (``dfpad``), it must run on for at least 7 um with the full width of
the exit. The kit's bond pad carries Metal2 to TopMetal2 over its whole
70 x 70 um, and the I/O cell takes it on a 70 um wide strip only 3 um deep
(Metal2 to TopMetal2, y = 0 to 3 um in the cell), so every abutting pair broke
it: 885 markers on the layout of commit ``e3baeb0`` (Metal2 476, Metal3 77,
Metal4 77, Metal5 77, TopMetal1 77, TopMetal2 101), one group at each of the
77 pad edges.

The seal ring's inner edge lies at 36.4 um from the die edge and the bond pads
started at 70 um, so there was room. The bond pads now stand 7 um further out,
a Metal5 strip joins each to its pad cell in the database, and the GDS merge
fills the 7 um gap across the bond pad's width on Metal2 to TopMetal2. The die
and the pad cells did not move. The trial layout with the exit metal showed no
Pad.fR marker and passed DRC and LVS (``--only drc,lvs``, 1,170 s).

5. Release layout
=================

On the release GDS the extra rules found no marker in any deck and no Pad.fR
marker, and the strict antenna deck found no net over a ratio of 200
(``signoff_release.rst``, section 6). The release layout places 319 diodes
beside SRAM inputs whose driver stands more than 100 um away, after
sign-off's antenna check found one such address pin at a ratio of 222 on the
first clean build (``signoff_release.rst``, section 2).

6. Process-monitor placeholder
==============================

The placeholder has no transistors, so no check sees the gates of the real
monitor behind its input ``enable``. The routing stage places an
``sg13g2_antennanp`` diode in the core beside that pin, on the same net, and the
placeholder's LEF states ``ANTENNAGATEAREA 0.06`` on Metal2 for ``enable``, the
smallest gate area the real monitor may present. The output ``osc_out`` is
driven by the monitor (``ANTENNADIFFAREA 0.4``), so the core's gates on that net
are protected by its diffusion.
