.. ===========================================================================
.. table.rst : table of layout runs
.. ===========================================================================

==========
Run table
==========

Each row is one run of the layout flow that decided something. Slack is the
worst setup slack of the ``func`` mode at the slow corner with 5% derates and
0.3 ns uncertainty, from the placement stage's own timing (estimated wires, no
clock tree). Hold, overflow of global routing and DRC are not measured before
routing and read "n/r". Area is the standard-cell area without pads, fill and
decap.

=====================  ==========  ===========  ========  ========  ========  =====  ==========  =========  ========
Run                    Stage       Commit       WNS (ns)  TNS (ns)  Hold      Overf  DRC         Area (um2)  Instances
=====================  ==========  ===========  ========  ========  ========  =====  ==========  =========  ========
place_models5          placement   see record   +1.228    0.000     n/r       n/r    n/r         570,331    28,543
place_models4          placement   see record   +1.271    0.000     n/r       n/r    n/r         499,604    25,055
=====================  ==========  ===========  ========  ========  ========  =====  ==========  =========  ========

Records:

- ``place_models.rst``: first full-size synthesis and placement, and the
  choice of five models.
- ``floorplan_trials.rst``: the weight SRAM spacing and the scan chain heads.
