.. ===========================================================================
.. place_models.rst : first placement and the model count
.. ===========================================================================

=========================================
First placement and the choice of models
=========================================

1. Runs
=======

The full chip was synthesized and placed with five and with four models from
the same RTL, on the 2,268 um core of the floorplan (the planned 2,260 um rounded
up to whole 30.24 um steps). The five-model run is ``make place`` at the commit
that adds this record. The four-model run used the same scripts with
``models`` set to 4 in a scratch copy of ``flow/config.tcl`` and the netlist of
``make synth-models4``. Neither run has a clock tree or routing.

The table gives the counts.

=========================================  ===========  ===========
Figure                                     MODELS = 5   MODELS = 4
=========================================  ===========  ===========
synthesized logic cells (no pads, SRAMs)   23,303       20,335
synthesized flops                          5,792        5,114
placed instances (all, pads and fillers)   28,543       25,055
placed standard cells                      28,219       24,732
standard-cell area (um2)                   570,331      499,604
worst setup slack, slow corner (ns)        +1.228       +1.271
=========================================  ===========  ===========

2. Decision
===========

The clock tree, hold repair and spare cells are still to come and add about
2,000 to 3,000 instances, so five models lead to about 31,000 placed instances
and four models to about 27,500. ``MODELS`` stays at 5, the value whose placed
count is nearest 31,000. No logic was added or removed to reach a size.

3. Timing at placement
======================

The worst ``clk_core`` path at the slow corner is an SRAM read into its capture
register::

    u_core.u_model0.b_dout[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)    9.06    7.84    1.23 (MET)

The 1024x32 macro's clock-to-output (7.41 to 7.55 ns at the slow corner) takes
most of the cycle, as planned. The logic stages of the mixer and coder have more
margin. The only violations reported are the capacitance of the output pad
pins against the 10 pF board load, which exceeds the pads' Liberty limit and is
listed as a macro pin in the sign-off configuration::

    u_pad_out_data_5/pad                    2.10   10.00   -7.90 (VIOLATED)

4. Not checked
==============

Hold, global-route congestion, clock insertion and skew were not measured in
these runs. The four-model floorplan was placed with the five-model macro
arrangement less ``u_model4``. Its utilization (44%) misses the 52% target, so
a four-model chip would need its own core side.
