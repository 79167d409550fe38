.. ===========================================================================
.. crossings_reset_bypass.rst : pad reset leaking through the test bypass
.. ===========================================================================

====================================================
Crossings: the pad reset leaked through the bypass
====================================================

1. Run
======

``signoff run signoff/aubisque.toml -D stage=3_place --only crossings,structure``
on the placed database of commit ``364e750``.

2. Finding
==========

The crossings check listed 3,346 unlisted crossings in ``func`` and ``bist``,
nearly all of the form::

    rst_core_n (asynchronous) to u_core.u_bank.write_pin (clk_core)

In ``func`` mode the core reset is the output of the core reset synchronizer,
and the pad reaches the flops only in ``test_mode``. The synthesized netlist
built the bypass ``test_mode ? rst_core_n : core_sync_n`` from three NAND2 and
a NAND3, including the consensus term ``rst_core_n & core_sync_n``. With
``test_mode`` held at 0 that term still joins the pad to the reset net, so the
check, which works on structure, saw the raw pad reset on 3,000 flops. The
logic value is right, but the netlist no longer shows the scheme.

3. Fix
======

``rtl/reset_mux.sv`` instantiates the kit's ``sg13g2_mux2_1`` for every
test-mode reset bypass (core, interface, port-open clear and both APB reset
synchronizers). Case analysis on its select blocks the pad in ``func``. The
remaining 161 crossings were listed by scheme in the sign-off configuration.

========================================  ========  =====
Figure                                    Before    After
========================================  ========  =====
unlisted crossings in ``func``            3,346     0
crossings items passed                    2 of 4    9 of 9
========================================  ========  =====

4. Not checked
==============

The crossing from the FIFO macros' data outputs into the clk_core BIST compare
registers is listed as ``other`` with its reason and is not verified by the
check. Gray coding, pulse widths and data stability are left to the testbench.
