.. ===========================================================================
.. mutants.rst : surviving mutants, the tests and the proofs
.. ===========================================================================

===================
Mutants and answers
===================

1. Runs
=======

``signoff run signoff/aubisque.toml --only mutants`` first caught 24 of 30
mutants in the draw over all modules (bar 26) and 13 of 20 in control logic
(bar 14). The bench then gained the tests of section 2, and the recorded
sign-off run caught 26 of 30 (86.7%) and 15 of 20 (75%).

The nine survivors of that run were then examined again, each against the
specification, the interface document and the datasheet of the kit's
two-port macro, and each was given to the equivalence checker against the
unchanged RTL (section 4). No valid test was found for any of them, so the
bench is unchanged. ``signoff run signoff/aubisque.toml --only
bench,coverage,mutants`` on the unchanged bench draws the same mutants and
leaves the same nine alive.

=========================  =============  ==============
Run                        All modules    Control logic
=========================  =============  ==============
Recorded sign-off          26 of 30       15 of 20
After this examination     26 of 30       15 of 20
Bar                        26             14
=========================  =============  ==============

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

A test is valid only if it drives the chip as the specification and the
interface document allow: every reset held for at least 200 ns with all
three clocks running, and test pins static within a mode and changed only
while every reset is asserted. The table gives for each survivor why no
such test can show it.

=====  ===============================================  ==========================================================
No.    Change                                           Why no valid test shows it
=====  ===============================================  ==========================================================
10     ``u_ctx.in_flight`` loses its reset              Its input ``fetch`` is 0 while the pointers are in reset,
                                                        so three ``clk_core`` edges flush it. A legal core reset
                                                        holds for about 20 edges.
11     ``symbol_eob`` stuck at 0 in ``decision_drop``   The clear starts on the edge that loads the block's last
                                                        decision and owns port A in all six write cycles of that
                                                        symbol, so the dropped writes are overridden anyway.
19     ``test_mode ? scan_tail : out_data_func`` with   ``out_data_func`` is cleared by every reset that closes
       its select stuck at 0                            the ports, ``test_mode`` changes only inside a full reset,
                                                        and no symbol is accepted in ``test_mode``. With
                                                        ``test_mode`` high both designs drive 0 at RTL.
23     ``u_weight1`` BIST read enable stuck at 1        A BIST write becomes a write-through, which the macro's
                                                        datasheet lists as a legal operation of the BIST port.
                                                        The word it leaves on the data output is replaced by the
                                                        next read before the comparator samples it.
93     ``u_model4.range_pipe[2]`` stuck at 1            ``in_range`` is constant for a 1024-word macro, so the bit
                                                        differs only in the first three cycles after a core
                                                        reset, when the controller's check pipeline is empty.
100    ``u_fifo_in.bist_en_q`` loses its reset          The register reloads the controller's reset ``bist_en``
                                                        at the first ``clk_core`` edge of the reset, while every
                                                        memory enable is already low.
104    ``u_apb.take`` stuck at 1 for the snapshot       The snapshot is taken every cycle, so a mirror may be one
                                                        handshake newer and the first snapshot after ``presetn``
                                                        comes earlier. The interface document bounds the first
                                                        (sections 3.4 and 5) and leaves the second open
                                                        (section 4).
105    ``u_model4`` port B read enable stuck at 1       Port B writes only in the clear, where a write-through is
                                                        legal and its read data unused. In idle cycles
                                                        ``B_MEN`` is low.
107    weight address loaded on every cycle             The address changes only on cycles without a decision,
                                                        where ``B_MEN`` of the weight macros is low, and the
                                                        forwarding compares it only with writes of valid
                                                        decisions.
=====  ===============================================  ==========================================================

Two tests were considered and rejected. Comparing ``out_data`` with the scan
tails in ``test_mode`` while coded bytes wait in the output FIFO needs
``test_mode`` to rise outside a reset, which section 2.3 of the specification
forbids. The check could also fail on the final netlist, where the tails are
the last flops of the chains. A check in the SRAM verification model that
flags a write-through on a BIST port would contradict the datasheet's
operation table, which allows it on every port. What the datasheet does
forbid, an access in the cycle before or after ``*_BIST_EN`` changes, none of
these mutants causes.

4. Proofs
=========

4.1 Method
----------

``make mutant-proofs`` applies each patch of ``tests/mutants/`` to a copy of
``rtl/`` in ``build/mutants_s2/``, synthesizes the copy with registers kept,
and gives the netlist to the equivalence checker against the unchanged RTL.
The settings below hold for every job. ``tools/`` holds the make include.

=============================  ============================================================
Setting                        Value
=============================  ============================================================
Start                          ``rst_core_n``, ``rst_if_n`` and ``presetn`` low together for
                               16 ticks, then free
Clocks                         the three clock pads, which tick together in the checker
Macros and process monitor     compared at their pins, not modelled
Budget                         240 s wall time (600 s for the two jobs that were
                               undecided at first), 4 threads
Variants                       test pins held constant from the start, as in one mode
=============================  ============================================================

Because the macros are compared at their pins, a mutant that only changes a
macro pin while the macro ignores it is reported as a difference. Such a
result proves nothing about the chip's own pins. Because the three clocks
tick together, an equivalence holds for that clocking alone.

4.2 Results
-----------

The table lists every job of the last runs of ``make mutant-proofs`` on this
RTL, which take about 35 minutes in all. ``mutant-proofs-fault`` runs job 19 with
``test_mode`` free, which must and does end in a difference at ``out_data[0]``.

=====  ================================  ============  =================================================
No.    Pins held                         Result        Where the difference appears
=====  ================================  ============  =================================================
10     none                              difference    ``u_fifo_in`` ``B_REN`` (macro pin), frame 101
10     test_mode, scan_en, mbist_en = 0  difference    ``u_fifo_in`` ``B_REN`` (macro pin), frame 85
11     none                              undecided
11     test_mode, scan_en, mbist_en = 0  undecided     no relation between the registers found (600 s)
19     test_mode = 0                     equivalent
19     test_mode = 1, mbist_en = 0       undecided     budget spent (600 s)
23     none                              difference    ``u_weight1`` ``A_BIST_REN`` (macro pin), frame 1
93     none                              undecided
100    none                              difference    ``u_fifo_in`` ``A_BIST_EN`` (macro pin), frame 1
104    none                              difference    ``prdata[0]``, frame 208
104    test_mode, scan_en, mbist_en = 0  difference    ``prdata[0]`` (``STATUS.clamp``), frame 74
105    none                              difference    ``u_model4`` ``B_REN`` (macro pin), frame 2
107    none                              difference    ``u_weight0`` ``B_ADDR[6]`` (macro pin), frame 1074
=====  ================================  ============  =================================================

Only the job of mutant 19 with ``test_mode`` held low is a proof, and it
covers ``func`` and ``bist`` only. The ``test_mode`` half of mutant 19 and
mutants 11 and 93 are undecided, not proved.

Mutants 23, 100, 105 and 107 differ at a macro pin in a cycle where that pin
does not act (a read enable, ``BIST_EN`` or an address while the memory
enables are low). These results neither show nor exclude a difference at
the chip's pins.

The difference of mutant 104 with the test pins held still is a read of
``STATUS`` about 20 ticks after the reset, whose ``clamp`` bit differs. A
clamp came soon after the reset, and the two designs disagree on whether it
came before their first snapshot. The mutant takes its first snapshot on the
first ``clk_core`` edge out of reset, the original one handshake later, and
the interface document (section 4) leaves clamps before the first snapshot
after ``presetn`` unflagged without fixing when that snapshot is taken. The
run with free test pins toggles them in every frame, which the specification
does not allow.

The difference of mutant 10 appears without any reset after the first. Its
trace shows the core reset low for one tick at frame 60 while the reset pads
stay high, and the checker marks the trace as incomplete, so no legal
sequence could be read from it. It is recorded as not proved.

5. Open points
==============

- No proof showed logic without effect at the chip's pins, so nothing is
  offered for removal.
- Jobs 11, 19 (``test_mode`` high) and 93 stayed undecided, also at 600 s
  for the first two. A proof cut to the core, or one that is told the
  invariant (for 93: the controller's check pipeline is empty while
  ``range_pipe`` fills, since both clear on the same core reset), was not
  tried.
- A proof with the macros modelled as memories, which mutants 23, 100, 105
  and 107 would need, was not tried.
- The checker's reset runs all clocks together, so it cannot express the
  specification's 200 ns reset with free-running clocks of different
  periods. Mutants 10 and 100 depend on exactly that.

6. Release 1.4
==============

``signoff run signoff/aubisque_r14.toml`` draws its mutants from release
1.4's gated sources. It caught 25 of 30 in the draw over all modules (bar 26,
85%) and passed the control draw. The table gives the survivors of the draw
over all modules. Four are the survivors of release 1.1's draw or their
twins (section 3), and no valid test shows them for the same reasons. No
valid test shows the fifth either (section 6.1). The bar is therefore
missed, and it stands in ``signoff/pending``; a changed testbench would not
change that.

=====  ===============================================  ==========================================================
No.    Change                                           Why no valid test shows it
=====  ===============================================  ==========================================================
1      ``u_model1``'s BIST gate clocked by the          The gate's registers load on the falling edge, half a
       inverted clock                                   cycle after the controller's broadcast, so the macro takes
                                                        every BIST access one edge earlier and the wrapper
                                                        compares each read one edge earlier too. The controller
                                                        keeps every enable low for several cycles around
                                                        ``BIST_EN``, the March reads come every other cycle and
                                                        their capture register holds each word until the compare,
                                                        and the March backgrounds are solid, so every output is
                                                        unchanged (section 6.1). Only a timing check sees the
                                                        half-cycle paths.
11     ``u_ctx.in_flight`` loses its reset              As mutant 10 of section 3.
12     ``symbol_eob`` stuck at 0 in ``decision_drop``   As mutant 11 of section 3.
20     ``test_mode ? scan_tail : out_data_func`` with   As mutant 19 of section 3.
       its select stuck at 0
27     ``u_model2.range_pipe[2]`` stuck at 1            As mutant 93 of section 3: ``in_range`` is constant for a
                                                        1024-word macro. In release 1.4 the bit is behind the
                                                        BIST gate and holds its reset value until BIST starts,
                                                        while the compare's own enables are low.
=====  ===============================================  ==========================================================

No mutant of the draw only holds a gate open. No proof was run on these
five.

6.1 Survivor 1 at the chip outputs
----------------------------------

``make r14-survivor-outputs`` gives survivor 1 a run. It copies release
1.4's sources, applies ``tests/mutants/r14_01_model1_bist_gate_clock.patch``
to the copy (the clock input of ``u_model1``'s BIST gate inverted, and no
other gate), and runs the bench's twelve runs on the copy and on the
unchanged sources in the project's simulator, in four states, with the
kit's cell models and the bench's SRAM models. A trace module records every
chip output at each change, with its time, and a second one records the
BIST pins of ``u_model1``'s macro at each ``clk_core`` edge. The run fails
if any output differs, if either side ends without a bench verdict, or if
the BIST pins never move. Its result (``build/r14/output_compare``, about 7
s on four jobs) follows:

=====  ================================  =========  ==========  ====================================================
Run    Bench run                         Bench      Outputs     ``u_model1``'s BIST pins, copy against sources
=====  ================================  =========  ==========  ====================================================
1-9    workload to apb                   PASS/PASS  the same    one extra change at edge 2, in the reset
10     ``mbist``, seed 10                PASS/PASS  the same    28,685 changes one edge earlier, 4 the same, 2
                                                                unpaired (edges 2 and 31,022)
11     ``mbist_fault``, seed 11          PASS/PASS  the same    28,684 changes one edge earlier, 2 the same, 1
                                                                unpaired (edge 2)
12     ``mbist_fault``, seed 12          PASS/PASS  the same    28,684 changes one edge earlier, 2 the same, 1
                                                                unpaired (edge 2)
=====  ================================  =========  ==========  ====================================================

Every chip output is the same at every change in all twelve runs (62,590
changes in the workload run, 89 in the ``mbist`` run), while the macro
takes every BIST access one edge earlier. The unpaired change at edge
31,022 lies in the ``test_mode`` phase after the BIST run, where the
sources' pins read 0 for one edge that the copy skips.

The comparison was seen to fail once on a mutation that changes an output.
``make r14-survivor-outputs-fault`` applies
``tests/mutants/r14_91_fifo_out_bist_b_men.patch``, mutant 91 of the same
sign-off's control draw, which the bench caught (the output FIFO's BIST
memory enable of port B held low). The comparison then ends with
``outputs differ in 1 of 12 runs (10)``: ``mbist_fail`` rises at 283,556 ns
in the copy, whose bench run fails.

The run covers the inputs of those twelve runs, not all inputs. It
simulates the RTL with the patch in four states, while sign-off's draw
simulates its own mutated netlist in two states from random values, so the
two agree on the survivor's effect but are not the same simulation.
