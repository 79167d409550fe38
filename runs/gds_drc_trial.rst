.. ===========================================================================
.. gds_drc_trial.rst : merged GDS, fill and trial DRC of the routed chip
.. ===========================================================================

========================================
Merged GDS, fill and the first trial DRC
========================================

1. Build
========

``make gds`` streams ``build/layout/final.def`` with KLayout into
``build/layout/final.gds``. The standard cells, pads, I/O fillers, bond pads,
the three SRAM macros and the process-monitor placeholder come from their GDS
files and stay instances under the top cell ``aubisque``. The kit's seal ring
generator draws the ring for the die outline read from the DEF, and the ring
and the fill are placed under the same top cell. Every LEF is passed with its
full path, because the platform technology's LEF paths count from the DEF's
folder and a missing LEF drops vias with a warning only. The GDS steps follow a
stamp of the DEF's contents, so they never start the layout stages, and they
stop when the DEF is missing.

The stream step compares the GDS with the DEF and fails on any difference. The
table gives its result for the DEF of the trial below (routed, with decap and
filler cells).

==================================  ==========  ==========
Item                                DEF         GDS
==================================  ==========  ==========
instances                           195,367     195,367
SRAM macros (1024x32, 512x32,       5, 2, 2     5, 2, 2
256x32)
process-monitor placeholder         1           1
pads and bond pads                  77 and 77   77 and 77
pin labels                          65          65
via instances                                   307,466
placed cells without layout                     0
==================================  ==========  ==========

The only empty cells are 20 copies of the SRAMs' own bit-kit edge and tap
cells, which are empty in the kit's files as well. The die is 3,055 um square.

2. Fill and densities
=====================

Activ and GatPoly fill lies outside every cell outline, one GatPoly square of
4.1 um over each Activ square of 3.0 um on a 5 um grid. Metal fill keeps
0.5 um from drawn metal and from the outline of every cell that draws the
layer, in squares and then in 1 um strips along the layer's routing
direction. TopMetal fill is 8 um squares spaced 3.05 um, over the placeholder
as well. Each pattern is also tried on its grid shifted by half a pitch. The
table gives the global densities of the trial GDS, which the kit's density
deck read the same.

===========  ========  ===========
Layer        Density   Kit limits
===========  ========  ===========
Activ        40.1%     35 to 55%
GatPoly      24.2%     15% or more
Metal1       47.8%     35 to 60%
Metal2       41.1%     35 to 60%
Metal3       49.2%     35 to 60%
Metal4       48.9%     35 to 60%
Metal5       48.8%     35 to 60%
TopMetal1    51.2%     25 to 70%
TopMetal2    48.4%     25 to 70%
===========  ========  ===========

The first fill (1.0 um clearance, squares only) left 15 windows of 800 um in
the middle of the core under the 25% floor of M2Fil.h to M5Fil.h, the lowest
at 19.9% on Metal4, because the routed logic leaves only narrow gaps. The
strips, the smaller clearance and the shifted grid lifted those windows to
about 28% (measured on the same windows), and the second run has no density
marker. The margin over the floor is small, so a denser route in the middle of
the core should be checked again at this step.

3. Trial DRC
============

``make drc-trial`` runs the kit's ``run_drc.py`` on the merged GDS with 8
parts, density on and the extra rules off, and counts the markers by rule and
by band from the die edge. The table gives the counts of both runs.

=============  ===========================================  =======  =======
Rule           Class                                        Run 1    Run 2
=============  ===========================================  =======  =======
M2Fil.h        fill, core windows under 25%                 2        0
M3Fil.h        fill, core windows under 25%                 2        0
M4Fil.h        fill, core windows under 25%                 8        0
M5Fil.h        fill, core windows under 25%                 3        0
Pad.fR_M2      pad ring, kit bond pad against its I/O cell  476      476
Pad.fR_M3      pad ring, kit bond pad against its I/O cell  77       77
Pad.fR_M4      pad ring, kit bond pad against its I/O cell  77       77
Pad.fR_M5      pad ring, kit bond pad against its I/O cell  77       77
Pad.fR_TM1     pad ring, kit bond pad against its I/O cell  77       77
Pad.fR_TM2     pad ring, kit bond pad against its I/O cell  101      101
=============  ===========================================  =======  =======

The seal ring and the routed core broke no rule in either run. No pad abuts
another, since an I/O filler stands between every two pads. The Pad.fR markers
lie where the kit's bond pad meets its own I/O cell, which sign-off notes and
does not count.

An earlier run on the placed design, before routing, also showed NW.b (1,620,
in rows with empty sites) and TV2.a and TV2.b (35, two overlapping TopVia2
arrays on the core ring). Neither appears in the routed design.

The fill rules of the extra deck (widths, spaces, GatPoly over Activ fill,
distance to TRANS and to drawn metal) were checked on the fill layers alone
with a scratch script and found nothing.

4. Run times
============

The table gives the wall times of the steps, with 8 parts for the deck.

================================  ============
Step                              Time
================================  ============
seal ring                         3 s
stream and cell check             5 to 6 s
fill and density table            94 to 112 s
trial DRC, run 1                  1,745 s
trial DRC, run 2                  1,687 s
================================  ============

5. Not checked
==============

The kit's extra rules (the maximal deck, including latch-up) and the antenna
deck were not run. Sign-off runs the extra rules on this design, which takes
over an hour. LVS was not run. The die of 3,055 um is larger than the
specification's estimate of about 2,740 um, which left out the bond pads and
the seal ring margin.
