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

==========================  ==========  ============  =========  =========  =========  ========  =====  ==========  =========
Run                         Stage       Commit        WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)  Instances
==========================  ==========  ============  =========  =========  =========  ========  =====  ==========  =========
place_models5               placement   45559a9       +1.228     0.000      n/r        n/r       n/r    570,331     28,543
place_models4               placement   45559a9       +1.271     0.000      n/r        n/r       n/r    499,604     25,055
signoff_timing_first        routed      0b145b0       +1.529     0.000      +0.082     7         n/r    n/r         n/r
signoff_timing_first (3)    routed      5c4591f       +1.509     0.000      +0.016     n/r       n/r    n/r         n/r
signoff_full_first          GDS         f7b60c3       +1.740     0.000      +0.048     n/r       0      665,940     n/r
signoff_full                GDS         e3baeb0       +1.428     0.000      +0.069     4         0      647,164     36,460
layout_trials l3            routed      uncommitted   +1.168     0.000      +0.047     n/r       n/r    n/r         31,988
layout_trials l5            GDS         uncommitted   +1.167     0.000      +0.072     n/r       0      n/r         31,550
layout_trials l6            routed      uncommitted   +1.274     0.000      +0.057     n/r       n/r    n/r         31,768
layout_trials l7            routed      uncommitted   +1.583     0.000      +0.089     n/r       n/r    n/r         31,994
layout_trials l8            routed      844b470       +1.282     0.000      +0.071     n/r       n/r    n/r         32,101
make signoff r2             GDS         2b62ca7       +1.487     0.000      +0.062     n/r       0      631,160     n/r
signoff_release             GDS         6bc5788       +1.462     0.000      +0.075     283       0      637,770     32,986
release_1p1 record          GDS         3edca0c       +1.462     0.000      +0.074     +0        0      637,770     32,986
release_1p2 t1              routed      uncommitted   n/r        n/r        n/r        6         n/r    n/r         34,083
release_1p2 t2              routed      uncommitted   n/r        n/r        n/r        6         n/r    n/r         n/r
release_1p2 t3              routed      uncommitted   n/r        n/r        n/r        6         n/r    n/r         32,170
release_1p2 t4              routed      uncommitted   +1.761     0.000      -0.042     3         n/r    n/r         32,919
release_1p2 t5              routed      uncommitted   n/r        n/r        n/r        2         n/r    n/r         36,044
release_1p2 t6              routed      uncommitted   n/r        n/r        n/r        3         n/r    n/r         n/r
release_1p2 t7 record       GDS         81d74bc       +1.761     0.000      +0.111     3         0      633,458     32,922
release_1p2 t8              routed      uncommitted   n/r        n/r        n/r        1         n/r    n/r         33,867
release_1p2 t9              routed      uncommitted   n/r        n/r        n/r        n/r       n/r    n/r         n/r
release_1p2 t10             routed      uncommitted   n/r        n/r        n/r        0         n/r    n/r         33,901
release_1p2 t11             routed      uncommitted   n/r        n/r        n/r        3         n/r    n/r         33,817
release_1p2 t12             routed      uncommitted   n/r        n/r        n/r        1         n/r    n/r         33,613
release_1p2 t13             routed      uncommitted   n/r        n/r        n/r        1         n/r    n/r         33,645
release_1p2 t14             routed      uncommitted   n/r        n/r        n/r        n/r       n/r    n/r         33,994
release_1p2 p1              routed      uncommitted   n/r        n/r        n/r        2         n/r    n/r         33,493
release_1p2 p2              routed      uncommitted   n/r        n/r        n/r        1         n/r    n/r         33,711
release_1p2 p3              routed      uncommitted   n/r        n/r        n/r        3         n/r    n/r         33,536
release_1p2 q1              routed      uncommitted   n/r        n/r        n/r        1         n/r    n/r         33,273
release_1p2 q2              routed      uncommitted   n/r        n/r        n/r        1         n/r    n/r         33,432
release_1p2 q3              routed      uncommitted   n/r        n/r        n/r        1         n/r    n/r         33,207
release_1p2 t15 record      GDS         a6d3b35       +1.498     0.000      +0.103     1         0      636,366     33,347
release_1p3 t1              routed      30e2fce       +0.341     0.000      +0.105     8         n/r    n/r         33,813
release_1p3 t2              routed      uncommitted   +0.420     0.000      +0.103     12        n/r    n/r         33,950
release_1p3 t3              routed      uncommitted   n/r        n/r        n/r        10        n/r    n/r         33,761
release_1p3 t4              routed      uncommitted   n/r        n/r        n/r        10        n/r    n/r         33,808
release_1p3 t5              ECO stage   uncommitted   n/r        n/r        n/r        4         n/r    n/r         n/r
release_1p3 t6 record       GDS         0d790a4       +0.292     0.000      +0.103     10        0      640,817     33,761
release_1p3 t8 release      GDS         1845d17       +0.423     0.000      +0.101     9         0      636,876     33,540
release_1p3 t9              routed      uncommitted   n/r        n/r        n/r        10        n/r    n/r         33,624
release_1p4 t1              routed      uncommitted   +1.626     0.000      +0.150     179       n/r    n/r         32,674
release_1p4 t2              routed      uncommitted   +1.794     0.000      +0.149     241       n/r    n/r         33,140
release_1p4 t3              routed      uncommitted   +1.635     0.000      +0.150     111       n/r    n/r         32,860
release_1p4 t4              GDS         uncommitted   +1.391     0.000      +0.145     1         0      n/r         33,261
release_1p4 t5              routed      uncommitted   +1.391     0.000      +0.145     1         n/r    n/r         33,261
release_1p4 t7              routed      uncommitted   +1.485     0.000      +0.148     5         n/r    n/r         32,149
release_1p4 t8              routed      uncommitted   +1.488     0.000      +0.148     7         n/r    n/r         32,354
release_1p4 t9 release      GDS         2599ea4       +1.580     0.000      +0.114     4         0      599,271     32,765
==========================  ==========  ============  =========  =========  =========  ========  =====  ==========  =========

Records:

- ``place_models.rst``: first full-size synthesis and placement, and the
  choice of five models.
- ``floorplan_trials.rst``: the weight SRAM spacing and the scan chain heads.
- ``crossings_reset_bypass.rst``: the pad reset leaking through the test
  bypass.
- ``signoff_timing_first.rst``: parasitics, port budgets and ideal clocks.
- ``gds_drc_trial.rst``: merged GDS, fill and the trial DRC.
- ``signoff_full.rst``: the whole sign-off, first with two misses, then PASS.
- ``mutants.rst``: surviving mutants, the tests added for them and their
  proofs.
- ``layout_trials.rst``: SRAM clock branches on the register tree, spare flops
  before the tree, and the cell count (trials l1 to l12; "uncommitted" marks
  a trial built from scripts between commits).
- ``drc_antenna_pads.rst``: the kit's extra DRC rules, the strict antenna deck,
  the bond pads' exit metal and the placeholder's diode.
- ``cell_budget.rst``: standard cells by class, placed and routed.
- ``hold_margins.rst``: the worst hold endpoints of each mode, port skew and
  clock insertion.
- ``testability.rst``: SCOAP measures of the final netlist in test mode.
- ``views.rst``: the hand-off views and their read-back.
- ``signoff_release.rst``: the recorded and the release sign-off of release
  1.0.
- ``release_1p2.rst``: release 1.2 laid out again, its trials t1 to t15 (t2
  stopped in its trim stage after routing) and the probes p1 to p3 and q1 to
  q3, targets and sign-off; t4's slack is from a sign-off run of the timing
  checks alone, t7 failed its recorded sign-off on clock slew, and t15 is
  the release layout. The instances of t9, t14 and the probes are counted at
  the ECO stage, before the extracted hold round, and the overflow of t12
  and t13 is from t13's settings rebuilt to the route stage.
- ``release_1p4.rst``: release 1.4, its trials t1 to t9 and its sign-off;
  the slack and hold of the trials are the flow's own on sign-off's
  extracted parasitics at the hold stage (hold at the fast corner), t4's
  DRC count is from a sign-off run whose sources changed while it ran, t6
  was stopped in its tree stage, and t9 is the release layout, signed off.
- ``release_1p3.rst``: the 120 MHz grade, its trials t1 to t9 and its
  sign-off; the slack of t1 and t2 is from sign-off runs of the timing
  checks alone, t5 was built to the ECO stage only, t7 was stopped in its
  route stage, t6 is the first release layout and t8 the release layout,
  both timed at 8.333 ns. t9's slack is the flow's own (+0.443 ns setup,
  +0.169 ns hold on global routes), since no sign-off ran on it.
- ``release_1p1.rst``: the release 1.1 change on the routed release 1.0
  layout (its overflow is the 283 tracks of 1.0, to which the change's
  incremental route added none, given as +0).
- ``wire_power.rst``: wire length and power from the first recorded layout to
  release 1.0, by net class and group, and the global router's overflow of
  both (the overflow of ``signoff_full`` is that of its layout rebuilt from
  ``e3baeb0``).
