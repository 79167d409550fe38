.. ===========================================================================
.. testability.rst : SCOAP testability measures of the final netlist
.. ===========================================================================

===========================
Testability of the netlist
===========================

1. Run
======

``make testability LAYOUT_DIR=build/layout_e3b PROCMON_DIR=build/procmon_e3b``
ran ``scripts/testability.py`` on ``final_logic.v`` of the layout of commit
``e3baeb0``, with the kit's typical Liberty for the cell functions. It took
8 s. The measures are those of *Digital Testing: Testability Measures*
(slides "SCOAP Measures", "Sequential Measures" and "Testability
Computation"), taken in ``test_mode`` = 1 as follows.

- ``test_mode`` is the constant 1, and every other input pad is a primary
  input (CC0 = CC1 = 1). Every output pad is a primary output (CO = 0).
- A chain is followed from each ``in_data`` pad through the SCD pins, buffers,
  inverters and lockup latches to its ``out_data`` pad, and every flop on it
  must take its SCE from ``scan_en``. The output of a flop in a chain has
  CC0 = CC1 = 1, and its state is observed (CO = 0). The sequential measures
  count shift clocks: SC is the flop's depth from scan-in and SO its distance
  to scan-out. The D, SCD, SCE and reset pins are observed through the flop's
  next-state function, and the clock by loading the opposite of the held value.
- An SRAM output has CC0 = CC1 = 2 (one write and one read of its word, by
  BIST or by a functional write). An SRAM input is an observation point with
  CO = 2 only if every output bit of the macro reaches a register. The
  process monitor's output is set through its ``enable``.
- The 104 spare clusters, and the 594 tie cells whose outputs drive nothing,
  are left out.

2. Result
=========

The key lines of ``build/testability/report.txt``::

    cells            32813 analysed, 624 spare cells left out
    scan chains      8, flops 721 722 722 723 727 722 723 732, 9 lockup latches
    unchained flops  0
    observable nets  32420 of 32434
      seen through BIST pass          4158
      seen through pads               110
      seen through scan chain         28152
    CO median        55
    worst finite CO  14404 (_06207_)
    waived nets      14
    TESTABILITY PASS

The chain lengths found in the netlist match those of ``scan_chains.txt``. Every one of the 3,396 SRAM pins has its register: 2,154 inputs are
driven by a register straight or through buffers, 36 memory enables through
the ``scan_en`` gate, 576 outputs are captured (64 of them, the ``clk_if``
ports of the FIFOs, by two registers), and the rest are ties and clock pins.
Every pin register lies in a chain.

The least observable and least controllable nets all lie in the mixer's dot
product, ahead of ``u_core.u_mixer.dot``. They are covered by the scan chain.
Their values are large because SCOAP adds the controllability of every side
input along the five products and their sums::

     CO     SO      net      driver            covered by   first register
     14404  473130  _06207_  sg13g2_xnor2_1/Y  scan chain   u_core.u_mixer.dot[10]
     14401  472785  _06208_  sg13g2_xnor2_1/Y  scan chain   u_core.u_mixer.dot[10]

     CC0    CC1     net      covered by   first register
     10242  9837    _07733_  scan chain   u_core.u_mixer.dot[18]

The bound on CO is 20,000, half again the worst net, so that a new cone much
harder to observe than the dot product fails the check.

Fourteen nets are unobservable in ``test_mode`` by design and are waived by
name in ``scripts/testability.mk``. Nothing covers them in test mode. They are
the pad nets of ``in_valid``, ``in_sor``, ``in_eob`` and ``out_ready`` (with the
inverter of ``out_ready``), which ``test_mode`` gates off, the pad nets of
``pwdata[7:1]``, which no register takes, and the buffered functional inputs
of two reset multiplexers, which ``test_mode`` deselects. A waiver that no
longer matches an unobservable net fails the check.

3. Fault demonstration
======================

``make testability-fault`` plants each fault in a copy of the netlist and
expects the check to fail with its message::

    dead-gate: failed, as it must: testability: FAIL net planted_dead is unobservable in test mode (driver sg13g2_nand2_1/Y)
    unknown-cell: failed, as it must: testability: FAIL unparsed cell: no Liberty view of sg13g2_nand2_9 (1)
    empty-netlist: failed, as it must: testability: FAIL build/testability/faults/empty.v: empty netlist, no cell instances
    missing-netlist: failed, as it must: testability: FAIL missing file build/testability/faults/absent.v

The dead gate is a NAND whose output drives nothing. Without the waivers the
snapshot itself fails on the fourteen nets above.

4. Not checked
==============

A net over the bound was not planted. An SRAM whose outputs reach no register
was not planted either, so that branch of the check has not been seen to
fail. The measures are SCOAP estimates, not fault coverage: no pattern was
generated and no fault was simulated. The targets were run through a make file
that includes the Makefile and ``scripts/testability.mk``, since the Makefile
does not include it yet.

Release 1.0
===========

On the release layout (``signoff_release.rst``) the waiver of the reset
multiplexers' functional inputs no longer matched an unobservable net, and a
waiver that matches nothing fails the check, so it was removed. Three clock
nets of the tree's spare-flop leaves then read as unobservable, because the
spare flops became sinks of the clock tree and the measures leave spare cells
out. The script now skips nets that feed only spare cells, through buffers
and inverters at most. The run then passed::

    testability: 32424 cells, 32700 nets, 8 chains, 3396 SRAM pins
    testability: PASS

The worst finite CO is 14,473 (net ``_06207_``), under the bound of 20,000.
``make testability-fault`` failed on all four planted faults, as it must.
