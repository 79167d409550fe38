.. ===========================================================================
.. mutants.rst : surviving mutants and the tests added for them
.. ===========================================================================

===================
Mutants and answers
===================

1. Runs
=======

``signoff run signoff/aubisque.toml --only mutants`` first caught 24 of 30
mutants in the draw over all modules (bar 26) and 13 of 20 in control logic
(bar 14). The bench then gained the tests below, and the recorded sign-off
run caught 26 of 30 (86.7%) and 15 of 20 (75%).

2. Tests added
==============

- Coupling and address-decoder faults planted in the SRAM verification models
  by plusargs, which only a March in both address orders and through both
  ports finds (twelfth run). They caught the mutants that dropped a March
  element's writes or inverted the address order.
- A read of ``STATUS`` after each core reset and after ``presetn``, which must
  leave ``STATUS.clamp`` clear, and reads of ``BLOCK_COUNT`` in a burst right
  after a long ``presetn``, which must give a consistent snapshot.
- An APB access set up 1 ns after ``presetn`` rises in ``test_mode``, which must
  take one wait state, since the reset then comes straight from the pad.
- ``BLOCK_COUNT`` must stay 0 through a ``test_mode`` phase with ``in_valid``
  high. This test failed on the RTL of that time, which still took symbols
  behind the closed pin, and the RTL was mended.

3. Survivors
============

Each survivor below was examined by reading its change against the
specification and by running the bench with it. None is proved equivalent;
the reason given is an argument, not a proof.

=====  ================================================  ===================================================
No.    Change                                            Why the pins do not show it
=====  ================================================  ===================================================
10     ``u_ctx.in_flight`` loses its reset               its input is 0 during every legal reset, so the
                                                         first clk_core edges of the 200 ns reset clear it
11     ``symbol_eob`` stuck at 0 in ``decision_drop``    the last symbol's writes fall in the first cycles
                                                         of the model clear, which already owns port A
19     ``test_mode ? scan_tail : out_data_func`` with    at RTL the scan tails are tied low; the chains
       its select stuck at 0                             exist only in the netlist, where scan shift checks
                                                         them
23     ``u_weight1`` BIST read enable stuck at 1         a write becomes a write-through, whose read data
                                                         nothing uses
=====  ================================================  ===================================================

The five survivors of the control draw (93, 100, 104, 105 and 107) are of the
same kinds: a pipeline bit that differs only in the cycles after reset while
the checks are disabled, a lost reset flushed within the reset, a status
snapshot taken every cycle rather than at the handshake (mirrors only become
fresher), a read enable left high on an idle port, and a weight address
loaded on cycles with no decision. The draw moves with the RTL's text, so a
later RTL change can put either figure below its bar again.
