.. ===========================================================================
.. floorplan_trials.rst : weight SRAM spacing and scan chain heads
.. ===========================================================================

====================================
Floorplan trials: weights and chains
====================================

1. Weight SRAMs
===============

The plan puts ``u_weight0`` and ``u_weight1`` side by side in the centre with
80 um between them. A trial placement with a global route showed about 1,500
tracks of overflow at the mouth of that channel, because the mixer's ten
multipliers sit below the weights and their wires to both macros and to the
south row crowd through it. The floorplan script now splits the core width into
three equal gaps around the two weight SRAMs (about 287 um each), and the same
trial then showed an overflow of about 1 track, with no change in timing. The
trial databases were not kept. The placement flow does not route, so the
figure must be measured again at the first global route of the real flow.

2. Scan chain heads
===================

Each chain's scan-in comes from one ``in_data`` pad. In a trial where a chain
started on a ``clk_core`` flop, the scan-in path in ``func`` mode became a
crossing bounded to 9.708 ns and missed it by 1.6 ns, through the pad and the
long route from the west edge. The stitching script now starts every chain on a
``clk_if`` flop near its pad, which the interface input budget times instead.
