.. ===========================================================================
.. release_1p4.rst : record of release 1.4, the clock-gated chip
.. ===========================================================================

=====================
Release 1.4 record
=====================

1. Summary
==========

Release 1.4 is release 1.1's function at 103 MHz with 29 clock gates and
without the SRAM wrappers' bit-mask pin registers, laid out again on release
1.2's die, pads, bond pads and pinout (specification, section 21). The
release layout is t9 of section 2, of the sources of commit ``2599ea4``, and
its final DEF has md5 ``711db98c`` at 8 threads. Section 21 was reviewed
before any layout of the corrected netlist (design review, section 6). The
analysis that chose the gates is the clock gating report
(``runs/clock_gating_analysis.rst``, ``make gating-analysis``).

The table gives each target against release 1.2, with the run that measured
it on the release layout. "Sign-off" is ``signoff run
signoff/aubisque_r14.toml --record`` (section 7), "targets" is ``make
layout-targets``, "clock report" is ``make clock-report`` and "gates" is
``scripts/clock_gates.py``, all three run by ``make r14-own-checks`` on the
same layout.

=============================================  ===================  ===================  ============
Figure                                         Release 1.2          Release 1.4 (t9)     Run
=============================================  ===================  ===================  ============
Power on the workload (at most 115.0 mW)       122.6 mW             110.9 mW             sign-off
Worst setup, every mode and corner (>= +1.3)   +1.498 ns            +1.580 ns            sign-off
Worst hold, every mode and corner (>= +0.1)    +0.103 ns            +0.114 ns            sign-off
Routed wire (at most 2,650,000 um)             2,512,918 um         2,523,300 um         sign-off
Workload throughput, the same cycles           17.115               17.115               sign-off
Static drop at the workload (limit 1.6%)       0.869%, 0.968%       0.800%, 0.854%       sign-off
Final global-route overflow (at most 10)       1 track, 94%         4 tracks, 95%        targets
Standard cells without fill and decap          33,347               32,765               targets
(at most 34,500)
Hold buffers (at most 2,100)                   2,056                1,958                targets
Quiet ``clk_core`` flops on a free clock       1,906                166                  gates
(at most 170)
SRAM clock leads (0.6 to 1.0 ns, slow)         0.789 to 0.997 ns    0.851 to 0.970 ns    clock report
Clock slew at register pins (at most 150 ps)   135.9 ps             115.8 ps             sign-off
Scan: 0 outside, 8 chains within 10%, gates    0, 722 to 732        0, 651 to 662, all   targets,
open in shift                                                       29 gates on          gates
                                                                    ``scan_en``
Spare clusters unused, flop reach 150 um       103 of 103,          102 of 102,          targets
                                               130.6 um             131.4 um
=============================================  ===================  ===================  ============

Every target of the table is met on the release layout. The sign-off run
ends SIGNOFF OPEN: its only open item is the mutant bar (25 of 30 mutants
caught against 26), which stands in ``signoff/pending`` (section 5), so
release 1.4 is not signed off.

2. Runs
=======

Every layout run of this work is listed, failed ones too. Each took 5 to 8
minutes at 8 threads, in folders of their own but for t1 and t4, which were
built in the release folder and overwritten later. Overflow and the tightest
area are the route stage's last report, setup and hold the flow's own
figures on sign-off's extracted parasitics at the hold stage (the final
stage's timing report, worst over the modes; hold at the fast corner), hold
buffers ``scripts/hold_buffers.py`` and cells ``scripts/cell_classes.py`` on
the final DEF. t1 to t3 and t6 carry the first netlist (33 gates, the
capture gates' enable one cycle early, design review K1), t4 and t5 the
corrected one with 33 gates, t7 to t9 the release netlist with 29.

======  ===================================================  ===============================================
Run     Setting or script changed                            Cause it answered
======  ===================================================  ===============================================
t1      release 1.2's settings, the trim measuring as the    the gated netlist
        clock report does over the port's own clock
t2      spare flops on the clock above their nearest flop's  t1's spare flops hung on gated leaves
        gate
t3      the placer's routing target 0.85, trim aimed at      t1's tightest area at 108%
        0.94 ns
t4      the corrected netlist; setup repair without pin      the tree stage's repair rebuilt the mixer's
        swaps; DEF wires written from reached points         cones into 1,800 more cells between the weight
                                                             SRAMs (t1, t3); sign-off's extraction left a
                                                             spare tie wire apart from its net
t5      t4 at 4 threads                                      whether the thread count moves the layout
t6      gates moved up the tree after a tree built without   t4's trees 0.18 to 0.22 ns later than release
        waiting for their branches; stopped in the tree      1.2's, balanced against the gates' branches
        stage
t7      no gates on the FIFOs' ``clk_if`` ports; a leaf      t4: ``clk_if`` input registers at 1.854 ns,
        delay share spread over the branch                   ``u_model3`` port B lead 1.087 ns
t8      a leaf delay cell on three pins at most              t7: clock slew 185.6 ps at typ on 15 pins
t9      a leaf delay cell on pins within 40 um, five at      t8: clock slew 166.2 ps on 3 pins 115 um
        most                                                 apart; release layout
======  ===================================================  ===============================================

The figures of each routed run follow.

======  ========  ========  ========  ========  ============  ======  ================================
Run     Overflow  Tightest  Setup     Hold      Hold buffers  Cells   Outcome
======  ========  ========  ========  ========  ============  ======  ================================
1.2     1         94%       +1.498    +0.103    2,056         33,347  release 1.2 (sign-off)
t1      179       108%      +1.626    +0.150    1,698         32,674  overflow
t2      241       111%      +1.794    +0.149    1,460         33,140  overflow
t3      111       104%      +1.635    +0.150    1,587         32,860  overflow
t4      1         97%       +1.391    +0.145    1,785         33,261  clock slew, ``clk_if`` insertion,
                                                                      one lead over 1.0 ns
t5      1         97%       +1.391    +0.145    1,785         33,261  t4's final DEF (``636414a7``)
t7      5         97%       +1.485    +0.148    1,550         32,149  clock slew
t8      7         95%       +1.488    +0.148    1,750         32,354  clock slew
t9      4         95%       +1.517    +0.146    1,958         32,765  release layout
======  ========  ========  ========  ========  ============  ======  ================================

What each run showed:

- t1 overflowed by 179 tracks, with its tightest area at 108% south of the
  gap between the two weight SRAMs, where release 1.2's was at 94%. The
  area held 1,953 cells against release 1.2's 1,713, of them 445 cells
  that the tree stage's setup repair made when it rebuilt cones of the
  mixer's logic (2,050 such cells on the die against 268 in release 1.2).
  That repair kept four rebuilds, where release 1.2's kept one and took one
  back.
  t1's spare flops also joined gated leaves, whose clock stops in the
  workload; the spares stage now takes the clock above a gate (t2 on).
- t3 lowered the placer's routing target; the rebuilt cells stayed (1,581)
  and the overflow with them (111 tracks, 104%).
- t4 ran every setup repair without pin swaps, which in the router's repair
  also stops the rebuilding of cones. The overflow fell to 1 track at 97%.
  Its hold stage stopped at sign-off's extraction, which read
  ``spare_94_tie_a_net`` as open: the router wrote the net's first wire
  from a point that only a later wire ended at, and the extraction left the
  first wire apart from the net. The same route with its wires written from
  reached points extracted whole, so the routed DEFs that sign-off reads are
  written that way (``flow/order_routes.py``). A sign-off run of t4 passed
  the slack, power (110.7 mW) and drop checks but failed the clock slew at
  typ (202.5 ps on 8 pins), and the clock report found the ``clk_if`` input
  registers at 1.854 ns and ``u_model3``'s port B leading by 1.087 ns.
- t5 built t4 at 4 threads into the same final DEF, so the thread count
  does not measure the spread between layouts (section 6).
- t6 built the trees without waiting for the branches behind the gates and
  then moved each gate up its tree to a net that arrives earlier by its
  registers' lateness. Most gates found only the second-level net early
  enough, and their registers then came 0.56 ns early to 0.48 ns late
  against the free ones. The run was stopped in the tree stage and the
  change dropped.
- t7 took the gates off the two ``clk_if`` ports, which the analysis priced
  at 0.39 mW, so that the ``clk_if`` tree is balanced against no gate, and
  spread the leaves' share of the next delay cell over the branch. Its
  leads lay within 0.90 to 0.97 ns, but delay cells drove five pin
  registers up to 115 um apart at 167 to 185 ps of clock slew.
- t8 limited a delay cell to three pins: still 166 ps on three pins that
  lay 115 um apart.
- t9 splits a leaf's pins across the longer side of their box until each
  delay cell's pins lie within 40 um: worst clock slew 116.2 ps on the
  hold stage's extraction.

.. image:: congestion_r14_t3.png
   :width: 400

.. image:: congestion_r14.png
   :width: 400

The two pictures draw t3's and the release layout's tree-stage databases
routed again in the window of release 1.2's picture (``make
congestion-pictures``): the hot area between the weight SRAMs of t3
(103% on this rerun) is gone in the release layout.

3. Power and clocks
===================

3.1 Power by group
------------------

The table gives the power check's groups on the workload, for release 1.2
from its recorded sign-off and for release 1.4 from the release layout's
(``scripts/gating_analysis.py`` groups the instance table the same way), with
the analysis's estimate.

==============  ===============  ===============  ==================
Group           Release 1.2      Release 1.4      Release 1.4 (est.)
==============  ===============  ===============  ==================
Macros          69.04 mW         68.41 mW         69.04 mW
Sequential      30.10 mW         22.18 mW         21.83 mW
Clock tree      11.95 mW         8.63 mW          8.18 mW
Combinational   7.78 mW          7.96 mW          7.78 mW
Pads            3.74 mW          3.74 mW          3.74 mW
Total           122.6 mW         110.9 mW         110.6 mW
==============  ===============  ===============  ==================

The gated and removed registers took 7.9 mW off the sequential group and
3.3 mW off the clock tree, the SRAM clock branches drawing 1.77 mW against
4.19 mW (section 3.2), where the analysis, which spread the tree evenly
over its sinks, expected 3.8 mW. The macros drew 0.63 mW less, with their
tied mask pins and data pins that hold between writes. Repair buffers drew
0.26 mW more, so the combinational group rose by 0.18 mW.

3.2 Power by cell class
-----------------------

``scripts/wire_classes.py power`` splits the instance power by cell class
and unit.

=========================  ================  ================
Class                      Release 1.2 (mW)  Release 1.4 (mW)
=========================  ================  ================
clock tree                           11.946             8.634
flops                                29.665            21.742
lockup latches                        0.019             0.019
logic                                 5.693             5.632
repair buffers                        1.654             1.918
hold buffers                          0.307             0.281
scan-enable tree                      0.000             0.000
tie cells                             0.000             0.000
spare cells                           0.419             0.418
antenna diodes                        0.000             0.000
SRAMs                                69.040            68.412
placeholder                           0.000             0.000
pads                                  3.736             3.736
fill and decap                        0.121             0.124
clock tree, SRAM branches             4.191             1.767
unit u_addr                           0.456             0.411
unit u_apb                            0.217             0.099
unit u_bank                          12.596            12.674
unit u_clear                          0.054             0.051
unit u_coder                          1.039             1.034
unit u_ctx                            0.802             0.794
unit u_fifo_in                        1.300             0.485
unit u_fifo_out                       1.227             0.424
unit u_in                             0.222             0.223
unit u_mbist                          0.783             0.090
unit u_mixer                          6.936             6.965
unit u_model0                         1.528             0.759
unit u_model1                         1.496             0.736
unit u_model2                         1.641             0.831
unit u_model3                         1.659             0.906
unit u_model4                         1.566             0.771
unit u_out                            0.318             0.318
unit u_packer                         0.391             0.407
unit u_pmcount                        0.049             0.049
unit u_test                           0.051             0.043
unit u_weight0                        1.501             0.761
unit u_weight1                        1.488             0.742
total                               122.600           110.916
=========================  ================  ================

3.3 Gates
---------

The gates, their flops and the share of the workload's clock edges that
each lets through (its output's toggles against its input's, from the
activity of the release sign-off) follow. The other edges are suppressed.

==========================================  =====  =======  =========
Gate                                        Flops  Reach    Edges let
                                                   (um)     through
==========================================  =====  =======  =========
``g_model4.u_model4.g_a_capture_gate``         32    349.0      0.00%
``g_model4.u_model4.g_b_data_gate``            32    359.1      0.77%
``g_model4.u_model4.u_bist_gate``              51    318.3      0.00%
``u_apb.u_snapshot_gate``                      29     97.7      8.09%
``u_fifo_in.g_b_capture_gate``                 32    329.5     16.53%
``u_fifo_in.g_b_data_gate``                    32    337.0      0.00%
``u_fifo_in.u_bist_gate``                      83    496.0      0.00%
``u_fifo_out.g_a_capture_gate``                32    357.0      0.00%
``u_fifo_out.g_a_data_gate``                   32    656.7      1.87%
``u_fifo_out.u_bist_gate``                     83    373.6      0.00%
``u_mbist``                                   167    263.7      0.00%
``u_model0.g_a_capture_gate``                  32    353.1      0.00%
``u_model0.g_b_data_gate``                     32    318.9      0.77%
``u_model0.u_bist_gate``                       51    340.8      0.00%
``u_model1.g_a_capture_gate``                  32    371.6      0.00%
``u_model1.g_b_data_gate``                     32    635.5      0.77%
``u_model1.u_bist_gate``                       51    640.4      0.00%
``u_model2.g_a_capture_gate``                  32    319.4      0.00%
``u_model2.g_b_data_gate``                     32    350.5      0.77%
``u_model2.u_bist_gate``                       51    607.5      0.00%
``u_model3.g_a_capture_gate``                  32    363.0      0.00%
``u_model3.g_b_data_gate``                     32    343.2      0.77%
``u_model3.u_bist_gate``                       51    346.1      0.00%
``u_weight0.g_a_capture_gate``                 32    301.5      0.00%
``u_weight0.g_b_data_gate``                    32    330.3      0.23%
``u_weight0.u_bist_gate``                      49    402.2      0.00%
``u_weight1.g_a_capture_gate``                 32    333.1      0.00%
``u_weight1.g_b_data_gate``                    32    365.1      0.23%
``u_weight1.u_bist_gate``                      49    385.5      0.00%
==========================================  =====  =======  =========

Over the 1,291 gated flops, 0.74% of the clock edges pass the gates on the
workload, so 99.26% are suppressed. The input FIFO's capture gate opens for
every symbol read (16.5%), the snapshot gate for every status take (8.1%),
and the data gates of the model and weight ports for the clears between
blocks (0.2 to 0.8%). The BIST, controller and unread capture gates stay
shut. The reach is the distance from a gate to its farthest register: a
port's pin registers lie along its SRAM's pin edge, up to 703 um long.

3.4 Quiet flops
---------------

``scripts/clock_gates.py`` counts, on the release layout with the activity
of its recorded sign-off, 166 ``clk_core`` flops on a free clock whose
output changes in at most one of 10,000 cycles of the workload, of the
3,230 on a free clock (spare flops aside), in 109 groups. The analysis
expected 158 and the eight ``read_q`` flops of capture gates on ports that
never read in function. The groups fall into the kinds below, each with the
reason it keeps its clock.

======================================  =====  =======================================================
Kind                                    Flops  Reason
======================================  =====  =======================================================
quiet bits of registers that load       61     the register loads in most cycles and its other bits
often (``u_bank`` stages, ``u_ctx``            move (``u_bank`` stages and writes, ``u_coder.low``,
queue, ``u_packer.credit``,                    ``u_packer`` pointers)
``u_weight1.a_din_q``)
flags and groups under 8 bits           61     under the group size of eight, a gate costs as much as
                                               it saves (pin register controls, decision flags)
synchronizer stages                     20     a synchronizer's stages are never gated
counters of rare events                 16     ``u_ctx.clamp_count`` and ``u_packer.block_count``, 0.07
                                               mW together (est.)
``read_q`` of capture gates             8      the flop that opens a capture gate takes the free clock
======================================  =====  =======================================================

The full list is the check's output in ``build/own_checks_r14/clock_gates.txt``.

3.5 Clock trees
---------------

The clock report on the final layouts (slow corner, global routes) gives
the insertion and skew below. The tree builder balances each gate's branch
with the free leaves of its clock, so the ``clk_core`` tree ends about 0.39
ns later at the free registers than release 1.2's, where the gate and its
own small tree sit. The ``clk_if`` tree carries no gate and ends 0.08 ns
later at its input registers, within the 1.8 ns of section 15.

============================================  ======================  ======================
Figure (slow corner)                          Release 1.2             Release 1.4
============================================  ======================  ======================
``clk_core`` insertion, min to max (mean)     1.851 to 2.867 (2.112)  2.259 to 3.057 (2.447)
``clk_core`` free registers (mean, skew)      1.959, 0.180            2.345, 0.213
``clk_core`` delayed pin registers            2.318, 0.845            2.626, 0.687
(mean, skew)
``clk_if`` insertion, min to max (mean)       1.549 to 2.312 (1.788)  1.638 to 2.408 (1.832)
``clk_if`` input port registers (max)         1.626                   1.713
SRAM clock leads                              0.789 to 0.997          0.851 to 0.970
``clk_core`` insertion at the fast corner     0.866 to 1.341          1.001 to 1.367
Clock tree power (typical, workload)          11.95 mW                8.63 mW
============================================  ======================  ======================

The trim stage and the clock report take the same registers and the same
measure on every branch in release 1.4 (``sram_trim_registers`` ``clock``,
``sram_trim_measure`` ``late``). On the release layout they agree within 3
ps on every branch, the two ``clk_if`` branches included (0.854 and 0.966 ns
in the trim log against 0.851 and 0.964 ns in the report), where the grade's
differed by 0.097 and 0.031 ns.

4. Timing
=========

The sign-off timing of the release layout, worst over the checks of each
mode and corner, follows.

===========  =============  =============  =============
Mode         Corner         Setup (ns)     Hold (ns)
===========  =============  =============  =============
func, bist   slow           +1.580         +0.238
func, bist   typical        +3.622         +0.168
func, bist   fast           +3.960         +0.114
shift        slow           +5.001         +0.316
shift        typical        +6.826         +0.221
shift        fast           +7.847         +0.120
===========  =============  =============  =============

The worst setup (+1.580 ns) runs from the mixer's ``p_mix`` into
``u_bank.write_pin``, as in release 1.2 (+1.498 ns); the worst hold (+0.114
ns, fast) is at the input FIFO's ``A_DIN[12]``, a ``clk_if`` pin register
into its macro, against release 1.2's +0.103 ns.

The gates' enable checks are ordinary setup and hold checks at their
``GATE`` and ``SCE`` pins (``make r14-gate-timing``, sign-off's parasitics).
The worst setup is +3.701 ns (slow, ``func`` and ``bist``, at
``u_model0``'s BIST gate, whose enable ``mbist_bus.hold`` crosses the die)
and the worst hold +0.239 ns (fast, at the input FIFO's capture gate,
enabled from ``read_q`` beside it). In ``shift`` the enables are held by
``scan_en`` and the worst setup is +43.99 ns.

The worst SRAM read on the same measure (``func``, slow) is +1.935 ns into
``u_model3.b_dout[31]``, against release 1.2's +1.870 ns into
``u_model4.b_dout[15]`` (``make r12-sram-read``).

5. Mutants
==========

``signoff run signoff/aubisque_r14.toml`` caught 25 of the 30 mutants of
its draw over all modules (83.3%, bar 85%) and passed the control draw. The
five survivors, four of which repeat release 1.1's, are listed with the
reason that no valid test shows them in ``runs/mutants.rst``, section 6.
The one new survivor inverts the clock input of ``u_model1``'s BIST gate.
Its registers then load on the falling edge, the macro takes every BIST
access one edge earlier and the wrapper compares each read one edge
earlier, and no output changes, since the March reads come every other
cycle and the capture register holds each word until the compare, on solid
backgrounds. ``make r14-survivor-outputs`` shows this on the bench's twelve
runs: with the change applied to a copy of the sources, every chip output is
the same at every change in all twelve, while ``u_model1``'s BIST pins move
one edge earlier (28,685 changes in the ``mbist`` run). The same comparison
fails on mutant 91 of the control draw, which the bench caught. The run
covers those runs' inputs, not all inputs (mutants record, section 6.1).
No valid test shows any of the five survivors, so the bar is missed and
stands in ``signoff/pending``. No mutant of the draw only holds a gate
open.

6. Cells, hold buffers and wire
===============================

The standard cells by class on the final DEFs follow. The bit-mask pins of
the nine SRAMs, tied high, take a tie cell each (576 more), and the removed
bit-mask registers take 567 flops off (release 1.4 adds nine ``read_q``
flops).

================  ===========  ===========
Class             Release 1.2  Release 1.4
================  ===========  ===========
logic                  16,439       16,332
flops                   5,794        5,227
clock tree              1,803        1,771
hold buffers            2,056        1,958
repair buffers          4,791        4,532
tie cells                 596        1,172
antenna diodes            236          232
spare cells               618          612
lockup latches             18           18
scan-enable tree          996          911
total                  33,347       32,765
================  ===========  ===========

Hold buffers by the pin that they protect follow, for release 1.2 and every
routed run on the corrected netlist. On the release settings and the two
settings before them (t7 to t9), the hold buffers spread from 1,550 to
1,958, and the release layout, the last of them, lies 142 under the target
of 2,100, less than half that spread. A change of input that moves the
layout as much as t7 to t9 did may therefore land over the target.

==========  ===========  =====  =====  =====  ================
Place       Release 1.2     t4     t7     t8  Release 1.4 (t9)
==========  ===========  =====  =====  =====  ================
SRAM input        1,332    967    729    945             1,059
scan input          435    590    551    599               645
flop data           260    189    235    170               219
flop reset            0      0      0      0                 0
port                  0      0      0      0                 0
other                29     39     35     36                35
total             2,056  1,785  1,550  1,750             1,958
==========  ===========  =====  =====  =====  ================

By SRAM, the buffers at SRAM inputs follow. The tied bit-mask pins need
none.

==========  ===========  ===========
SRAM        Release 1.2  Release 1.4
==========  ===========  ===========
u_fifo_in           271          126
u_fifo_out          120           98
u_model0              6           96
u_model1             75          102
u_model2             19           95
u_model3            238          179
u_model4            218          113
u_weight0           182          126
u_weight1           203          124
total             1,332        1,059
==========  ===========  ===========

Wire by class on the final DEFs follows.

=========================  ===========  ===========
Class                      Release 1.2  Release 1.4
=========================  ===========  ===========
clock tree                     160,047      176,597
scan chain                     106,877      101,252
SRAM pins                      155,078      119,910
spare and tie                   19,988       35,885
pads                            42,374       41,640
signal                       2,032,825    2,052,319
signal u_addr                   22,003       13,201
signal u_apb                    29,001       27,784
signal u_bank                  271,918      270,677
signal u_clear                   8,875        5,129
signal u_coder                  52,393       53,879
signal u_ctx                    34,473       37,047
signal u_fifo_in               127,935      132,288
signal u_fifo_out              106,560      104,382
signal u_in                     18,396       19,798
signal u_mbist                 181,893      161,234
signal u_mixer                 275,033      277,598
signal u_model0                109,506      118,928
signal u_model1                114,503       96,897
signal u_model2                131,346      126,871
signal u_model3                121,325      154,694
signal u_model4                114,758      118,491
signal u_out                    25,963       28,010
signal u_packer                 15,068       12,943
signal u_pmcount                 8,457        9,498
signal u_test                   14,848       16,072
signal u_weight0               131,859      142,733
signal u_weight1               116,710      124,162
clock tree, SRAM branches       65,951       66,986
scan chain, enable tree         91,551       83,708
pads, special wiring             4,270        4,270
nets with hold buffers         127,154      111,117
nets with antenna diodes        43,921       39,888
nets with repair buffers     1,387,835    1,408,969
total                        2,517,188    2,527,602
router total                 2,512,918    2,523,332
=========================  ===========  ===========

7. Sign-off
===========

7.1 Recorded sign-off
---------------------

``signoff run signoff/aubisque_r14.toml --record`` on the release layout
ended SIGNOFF OPEN: 30 checks passed, the mutants check is open as
``signoff/pending`` lists it, and it wrote 14 figures to
``runs/signoff.csv`` (commit ``8723900``). It ran beside the kit's extra DRC
rules, in 41 minutes. Its lines for the release's figures follow.

::

    figures: bench_qualities_per_us=17.115 wire_length_um=2.5233e+06 power_mw=110.92
      setup_slack_ns=1.5796 hold_slack_ns=0.11384
    setup/func/slow_1p08V_125C 1.5796 ns, u_core.u_mixer.p_mix[2] to u_core.u_bank.write_pin[1]
    hold/func/fast_1p32V_m40C 0.11384 ns, u_core.u_fifo_in.a_din_q[12] to u_fifo_in macro A_DIN[12]
    ir drop/VDD 0.80033 % (at most 1.6); drop/VSS 0.85375 % (at most 1.6)
    clocks slew/func/typ_1p20V_25C 115.81 ps (at most 150); 0 of 5338 pins over
    power total 110.9 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    OPEN  mutants  all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN aubisque-r14 (not signed off): 30 passed; open: mutants

7.2 Release run
---------------

``signoff run signoff/aubisque_r14.toml --release`` (into
``build/signoff/aubisque-r14-release``) then compared the record (16 of 16
figures) and ended SIGNOFF FAIL with 31 checks passed and the mutants
check failed, since a release allows no open item. It took 48 minutes with
the strict antenna deck, ``make signoff`` and CI beside it.

7.3 Other runs on the release layout
------------------------------------

- The kit's extra DRC rules (``signoff run signoff/aubisque_extra.toml
  --only drc -D layout=r14/layout``): 863 rules with density, 0 markers,
  41 minutes.
- The strict antenna deck (``make r14-antenna-strict``): 0 markers over a
  ratio of 220 and 0 between 200 and 220, 38 minutes.
- The hand-off views (``make r14-views``): 16 views and 24 read-backs
  pass, the simulation netlist running a bench case and the LVS netlist
  compared with the recorded sign-off's database.
- The own checks (``make r14-own-checks``): scan shift through the eight
  chains on the final netlist, the reset from X on the RTL and the final
  netlist with all 29 gated clocks known (and the unknown-enable fault
  caught), spares, decap, layers, clock report, keep-out routing, the
  floorplan check, the layout targets ("all passed") and the gate checks
  (29 gates, every test enable from ``scan_en``, the farthest register 656.7
  um from its gate, 166 quiet flops; the gate-open fault caught) pass.
- The gates' enable checks (``make r14-gate-timing``) as section 4 gives.


8. make signoff and CI
======================

CI (``.ci/run``) from a clean clone of ``8723900`` with an empty
``HOME`` passed in 18 minutes 20 seconds with ``make signoff``, the release
sign-off run and the strict antenna deck beside it, and again in 11 minutes
16 seconds from another clean clone alone on the machine. It now takes release 1.4's function sign-off and its
placement checks in place of the grade's (the grade's bench at 8.333 ns
stays).

``make signoff`` from a clean clone of ``8723900``, with a new build folder
and an empty ``HOME``, started at 05:21 and built the five layouts by 05:53
(32 minutes, with the release sign-off run and CI beside it). Their final
DEFs are those of the releases: ``a1f82fad`` (1.0), ``222ec1d9`` (1.1),
``0b126576`` (1.2), ``2e45dd79`` (1.3) and ``711db98c`` (1.4), so the flow's
changes for release 1.4 leave the earlier releases as they were. The
sign-offs then ran in their two chains and the own checks beside them. The
target ended with exit 0 at 07:40, in 2 hours 19 minutes, within the
machine's memory:

===========  ==========================================  ==========================
Release      Sign-off                                    Own checks
===========  ==========================================  ==========================
1.0          SIGNOFF PASS, 31 checks                     pass
1.1          SIGNOFF PASS, 32 checks                     pass, routes and timing
                                                         through the change
1.2          SIGNOFF PASS, 32 checks                     pass, targets "passed, 1
                                                         open"
1.3          SIGNOFF PASS, 32 checks                     pass, targets "all passed"
1.4          SIGNOFF OPEN, 31 checks, the mutant bar     pass, targets and gate
             open                                        checks "all passed"
===========  ==========================================  ==========================

The release sign-off run, CI and the strict antenna deck ran beside it for
its first 40 minutes.

9. Not done or open
===================

- The mutant bar of release 1.4 is missed (section 5), so release 1.4 is
  not signed off. No valid test shows any of the five survivors (mutants
  record, sections 3 and 6), and survivor 1 leaves every chip output the
  same in the bench's twelve runs.
- The hold buffers of the runs on the release netlist spread by 408 between
  layouts (section 6), and the release layout lies 142 under the target.
- The quiet flops on a free clock (166) lie 4 under the target of 170. The
  two counters of rare events (16 flops) could take a gate of their own for
  about 0.07 mW (est.).
- The clock trees end 0.39 ns (``clk_core``) later at the free registers
  than release 1.2's, since the tree builder balances each gate's branch
  with the free leaves. t6's attempt to move the gates up the tree instead
  was dropped (section 2).
- The forwarding hits on the model and weight reads were not counted, so
  the SRAM reads whose data the forwarding path replaces were left as they
  are (clock gating report, section 6).
- The 120 MHz grade keeps release 1.3's layout and items; it is not rebuilt
  with the gates.

