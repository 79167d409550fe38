.. ===========================================================================
.. table.rst : table of layout runs
.. ===========================================================================

==========
Run table
==========

Each row is one run that decided something. Slack is the worst setup slack
and hold the worst hold slack over every mode and corner, with 5% derates and
0.3 ns uncertainty: for placement runs from the placement stage's own timing
(estimated wires, no clock tree), for the others from sign-off with extracted
parasitics. Overflow is the global router's final overflow in tracks, and DRC
the markers that sign-off counts. "n/r" marks a figure that the run did not
measure. Area is the standard-cell area without pads, fill and decap, and
instances count the standard cells without fill and decap.

=======================  ==========  ===========  ========  ========  ========  =======  =====  ==========  =========
Run                      Stage       Commit       WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC    Area (um2)  Instances
=======================  ==========  ===========  ========  ========  ========  =======  =====  ==========  =========
place_models5            placement   45559a9      +1.228    0.000     n/r       n/r      n/r    570,331     28,543
place_models4            placement   45559a9      +1.271    0.000     n/r       n/r      n/r    499,604     25,055
signoff_timing_first     routed      0b145b0      +1.529    0.000     +0.082    7        n/r    n/r         n/r
signoff_timing_first (3) routed      5c4591f      +1.509    0.000     +0.016    n/r      n/r    n/r         n/r
signoff_full_first       GDS         f7b60c3      +1.740    0.000     +0.048    n/r      0      665,940     n/r
signoff_full             GDS         e3baeb0      +1.428    0.000     +0.069    n/r      0      647,164     36,460
=======================  ==========  ===========  ========  ========  ========  =======  =====  ==========  =========

Records:

- ``place_models.rst``: first full-size synthesis and placement, and the
  choice of five models.
- ``floorplan_trials.rst``: the weight SRAM spacing and the scan chain heads.
- ``crossings_reset_bypass.rst``: the pad reset leaking through the test
  bypass.
- ``signoff_timing_first.rst``: parasitics, port budgets and ideal clocks.
- ``gds_drc_trial.rst``: merged GDS, fill and the trial DRC.
- ``signoff_full.rst``: the whole sign-off, first with two misses, then PASS.
- ``mutants.rst``: surviving mutants and the tests added for them.
