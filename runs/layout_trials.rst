.. ===========================================================================
.. layout_trials.rst : clock branches, spares and cell count on the frozen RTL
.. ===========================================================================

==================================================
Clock branches, spare flops and cell count, trials
==================================================

1. Starting point
=================

The recorded sign-off of the layout of commit ``e3baeb0`` passed with a hold
margin of +69 ps and 36,460 standard cells, against about 31,000 planned. The
trials below were run on the frozen RTL with the same synthesis, each layout
built by the committed scripts of its time into a folder of its own, and judged
by the layout's own stage reports and by ``signoff run --only
slack,electrical,clocks`` (and ``grid``, ``drc,lvs`` where named) on it. Cell
counts are from ``scripts/cell_classes.py`` on the routed DEF.

2. Causes found
===============

Three causes stood behind the growth. The timing-driven placer kept the buffers
of its own repair passes in the netlist: 5,311 ``rebuffer`` cells at placement,
strung in dozens along the reset nets, which repair after placement drives with
about 2,600. The routing stage placed 3,417 antenna diodes beside every SRAM pin,
which the SRAM views' own antenna figures make unneeded (``drc_antenna_pads.rst``).
And the SRAM clock branches all started at the pads, so the 5% derate fell on
the whole insertion of both the SRAM's and its pin registers' clock paths,
about 0.25 ns at the slow corner, and every SRAM input pin took hold buffers.
The worst hold endpoints of the first run were SRAM pins (``u_model1`` B_DIN at
+69 ps, fast corner).

3. Trials
=========

The table gives each trial, what changed and what it showed. Setup and hold are
sign-off's, at the worst mode and corner.

=====  =====================================================  ========  ========  ======  =======  ==========================================
Trial  Change                                                 Setup     Hold      Cells   Hold     Result
                                                                                          buffers
=====  =====================================================  ========  ========  ======  =======  ==========================================
l1     no placer buffers, no SRAM diodes, lead 0.9 ns,        n/r       n/r       32,431  2,087    the delay put shift-mode crossings
       ``clk_core`` tree delayed behind its root                                                   1.6 ns short of hold before repair
l2     shift-mode functional crossings without hold check,    n/r       n/r       32,237  1,925    hold buffers still at SRAM pins
       branches of 16x buffers every 700 um
l3     branches tap the register tree (level 2 for five of    +1.168    +0.047    31,988  1,369    scan-enable net unbuffered (slew 3.6 ns),
       eleven SRAMs); no root delay                                                                spare flop clock slew 162 ps
l5     bond pads 7 um out with exit metal; test pins' nets    +1.167    +0.072    31,550  1,229    clock slew 152 ps at a spare flop;
       repaired; small lead shortfalls made up on leaves                                           drc and lvs pass, no Pad.fR marker
l6     spare clusters placed before the clock trees           +1.274    +0.057    31,768  1,061    slack, electrical and clocks pass
l7     l6 with a routed hold repair to 0.15 ns                +1.583    +0.089    31,994  1,791    +32 ps for 730 more buffers, not kept
l8     lead 0.92 ns, routed repair below 0.08 ns,             +1.282    +0.071    32,101  1,478    slack, electrical and clocks pass
       ``-case_ports`` in every repair
l9     supply nets' pins on their bond pads                   +1.487    +0.062    n/r     n/r      grid passes again (section 4)
l10    diodes beside SRAM inputs with drivers over 100 um     n/r       n/r       32,695  1,681    sign-off antenna passes (one net was at
       away                                                                                        222 on the first clean build)
l11    lead 0.8 ns at the tree stage                          n/r       n/r       n/r     n/r      routed leads 0.86 to 1.05 ns, clock report
                                                                                                   fails on seven SRAM clock pins
l12    lead 0.7 ns at the tree stage                          +1.462    +0.075    n/r     n/r      routed leads 0.68 to 0.92 ns; slack,
                                                                                                   electrical, clocks, antenna pass
=====  =====================================================  ========  ========  ======  =======  ==========================================

The hold buffer count moves by several hundred between runs that differ in a
few cells, because the SRAM pins sit near the repair margin and a few
picoseconds of tree arrival decide whether a pin takes a buffer. The trend is
taken from several runs, not from one.

4. What failed on the way
=========================

- Tapping the tree without a buffer at the tap loaded a level-two inverter with
  five branches, which slowed its subtree by 1 ns; each tap now has a buffer.
- A branch hung on an inverter's output would clock its SRAM in antiphase, so
  only nets with an even number of inverters from the pad are taps.
- Set off from its pad cell, a bond pad no longer joined the pad's net by
  abutment. Joined by name but not as special wiring, the port nets were
  buffered by repair and routing overflowed at the pad ring; joined as special
  nets, as the pad placer does, they route. The supply nets then lacked the
  pins that the grid check feeds, until each supply bond pad was given one.
- The spare flops took clocks from leaves after the tree was built. On weak or
  far leaves that broke the 150 ps clock slew limit at the typical corner in
  four variants (162, 152, 167 and 168 ps); placed before the tree, the spare
  flops are sinks of the tree and the limit holds.

5. Unchecked
============

Only the clean builds had the whole sign-off (``signoff_release.rst``). The
trials were judged on slack, electrical and clock checks, l5 on DRC and LVS as
well, l9 on the grid, l10 on antennas and l11 and l12 on the clock report.
