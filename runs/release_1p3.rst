.. ===========================================================================
.. release_1p3.rst : record of release 1.3, the 120 MHz grade
.. ===========================================================================

=====================
Release 1.3 record
=====================

1. Summary
==========

Release 1.3 is a second grade of the chip whose core clock runs at 8.333 ns
(120 MHz) on release 1.2's die, pads, bond pads and pinout, with release
1.1's logic synthesized again at the grade's clock (specification, section
20). The first release layout, of the sources of commit ``0d790a4`` (t6 in
section 2), met every target but the hold buffers. The release layout is now
t8, of the sources of commit ``1845d17``, whose tree stage lets an SRAM's
clock branch start on a later net of the register tree with a tap buffer of
its own (section 3.2). Its final DEF has md5 ``2e45dd79`` at 8 threads. With
the tree stage's change, releases 1.0, 1.1 and 1.2 and t6 were built again in
the working build folder to the same final DEFs as before (``a1f82fad``,
``222ec1d9``, ``0b126576`` and ``3e0094a2``). The grade's section of the
specification was reviewed before its first layout was built, and the rule
for the branches' start nets after t8 was built (design review, section 5).

The table gives each target of the grade against release 1.2 and t6, with
the run that measured it on the release layout. "Sign-off" is ``signoff run
signoff/aubisque120.toml --record`` (section 7), "targets" is ``make
layout-targets`` and "clock report" is ``make clock-report``, both run by
``make r13-own-checks`` on the same layout.

=============================================  ===================  ===================  ===================  ============
Figure                                         Release 1.2          t6                   Release 1.3 (t8)     Run
=============================================  ===================  ===================  ===================  ============
Core clock period                              9.708 ns             8.333 ns             8.333 ns             sign-off
Worst setup, every mode and corner             +1.498 ns            +0.292 ns            +0.423 ns            sign-off
Worst hold, every mode and corner              +0.103 ns            +0.103 ns            +0.101 ns            sign-off
Workload throughput (``qualities_per_us``)     17.115               19.938               19.938               sign-off
Power on the workload (``power_mw``)           122.6 mW             142.3 mW             142.3 mW             sign-off
Routed wire (``wire_length_um``)               2,512,918 um         2,608,733 um         2,601,481 um         sign-off
Static drop at the workload, VDD and VSS       0.869%, 0.968%       1.02%, 1.12%         1.02%, 1.13%         sign-off
Final global-route overflow                    1 track, 1 edge      10 tracks, 10 edges  9 tracks, 8 edges    targets
Tightest area of the final global route        94%                  96%                  99%                  targets
Standard cells without fill and decap          33,347               33,761               33,540               targets
Hold buffers                                   2,056                2,215 (missed)       1,942                targets
SRAM clock leads, slow corner                  0.789 to 0.997 ns    0.887 to 0.996 ns    0.840 to 0.991 ns    clock report
Clock slew at register clock pins (typical)    135.9 ps             137.0 ps             137.9 ps             sign-off
Flops outside the scan chains, chain lengths   0, 722 to 732        0, 722 to 732        0, 722 to 732        targets
Spare clusters with every cell unused          103 of 103           104 of 104           104 of 104           targets
Farthest flop from a wholly unused cluster     130.6 um             128.6 um             127.9 um             targets
=============================================  ===================  ===================  ===================  ============

Setup closes with +0.423 ns at 8.333 ns against +0.123 ns that release 1.2's
layout gives at that period, so no RTL change was needed. The hold buffer
target of 2,100 was missed by four attempts and met by the fifth (section
3), and ``signoff/pending`` no longer holds it. The tightest area of the
final global route is 99%, within the target of no area over 100%.

2. Runs
=======

Every layout run of this work is listed, failed ones too. Each took 3 to 5
minutes at 8 threads in the working build folder (t5, t7, t8 and t9 in
folders of their own, t8 then again in the working folder). Overflow is the
global router's final figure and the tightest area its last report, both
from the route stage's log. Setup and hold are
from a sign-off run of the timing checks alone (``--only
slack,clocks,electrical``) where one was made, else the flow's own figures
on global routes at the final stage (marked g). Hold buffers are
``scripts/hold_buffers.py`` and cells ``scripts/cell_classes.py`` on the
final DEF.

======  ===================================================  ===============================================
Run     Setting or script changed                            Cause it answered
======  ===================================================  ===============================================
t1      release 1.2's settings, repair at +0.3 ns, the trim  the grade's clock; review findings H1 and H3
        measuring late arrivals and aiming at 0.95 ns
t2      tree aimed at 0.93 ns, trim at 0.965 ns within       t1's leads 0.04 to 0.06 ns under release 1.2's
        0.03 ns, no port over 1.0 ns                         and 93 more hold buffers at SRAM inputs
t3      t1's tree aim; the route stage trims the leads       t2's trim cut leads after the route stage's
        ahead of its hold repair                             hold repair: 387 more hold buffers in the ECO
                                                             stage
t4      trim aimed at 0.975 ns within 0.02 ns                t3's ``u_model0`` at 0.938 ns with 189 hold
                                                             buffers at its inputs
t5      release 1.1's netlist synthesized at 9.708 ns, t3's  whether the grade's synthesis brings the hold
        settings, to the ECO stage                           buffers at flop inputs
t6      t3's settings built again                            first release layout (commit ``0d790a4``)
t7      a branch may start on a tap up to 0.1 ns later than  ``u_model0``'s branch starting at the clock
        its lead asks                                        root; stopped, no tap changed
t8      a tap up to 0.2 ns past the wanted start, measured   SRAM inputs take fewest buffers on branches
        lead deciding; a tap buffer for each branch          from the second-level net (section 3)
t9      t8 with branches kept on a tap up to 0.45 ns short   t8's tree stage moved three branches back to
        (made up on the leaves)                              the root
======  ===================================================  ===============================================

The figures of each run follow.

======  ========  ========  ===========  ===========  ============  ======  ==========================
Run     Overflow  Tightest  Setup        Hold         Hold buffers  Cells   Outcome
======  ========  ========  ===========  ===========  ============  ======  ==========================
1.2     1         94%       +0.123 (*)   +0.103       2,056         33,347  release 1.2 at 8.333 ns
t1      8         96%       +0.341       +0.105       2,261         33,813  hold buffers over target
t2      12        94%       +0.420       +0.103       2,378         33,950  overflow and hold buffers
                                                                            over target
t3      10        96%       +0.368 g     +0.136 g     2,215         33,761  hold buffers over target
t4      10        96%       +0.540 g     +0.132 g     2,261         33,808  hold buffers over target
t5      4         94%       +0.456 g     +0.166 g     2,248 (ECO)   n/r     2,143 for t3 at the ECO
                                                                            stage
t6      10        96%       +0.292       +0.103       2,215         33,761  first release layout
t8      9         99%       +0.423       +0.101       1,942         33,540  release layout
t9      10        96%       +0.443 g     +0.169 g     2,151         33,624  hold buffers over target
======  ========  ========  ===========  ===========  ============  ======  ==========================

(*) Release 1.2's layout timed with the grade's constraints on the
parasitics that its sign-off extracted at the slow corner (specification,
section 20.2). "n/r" marks a figure that was not read before the folder was
reused. t2's stage logs were overwritten by t3 before they were kept, so its
figures are those read while it stood. t7 was stopped in its route stage,
since its tree stage chose the same taps as t3 and would have repeated it.

What each run showed:

- t1 met setup at sign-off (+0.341 ns) with the mixer and the coder
  repaired at the grade's clock, but its leads came out 0.04 to 0.06 ns
  under release 1.2's physical leads on the model SRAMs (the trim stage left
  branches within 0.05 ns of 0.95 ns on the late measure): 1,425 hold buffers
  at SRAM inputs against 1,332, and 2,261 in all.
- t2 raised the tree stage's aim so that the routed leads start higher. The
  route stage then repaired hold at those leads, the trim stage cut five
  branches back under 1.0 ns, and the ECO stage added 387 hold buffers for
  the SRAM inputs that the cut left short: 2,378.
- t3 runs the trim in the route stage too, between its setup and hold
  repair on global routes, so that hold is repaired at the leads that the
  trim stage then keeps (``flow/leads.tcl``, ``route_lead_trim``). The ECO
  stage's hold buffers fell from 227 to 35, SRAM inputs to 1,298, and the
  total to 2,215.
- t4 aimed the trim higher to lift ``u_model0`` (189 buffers at its inputs
  against 6 in release 1.2). SRAM inputs fell to 1,256, but the flop data
  and scan inputs of the pin registers, which the longer leads clock later,
  rose by 86: 2,261.
- t5 laid out release 1.1's netlist synthesized at 9.708 ns with t3's
  settings. At the ECO stage it had 2,248 hold buffers against t3's 2,143,
  with more at flop data inputs, so the grade's synthesis is not their
  cause. Its setup on global routes was +0.456 ns.
- t7 let a branch start on a tap up to 0.1 ns later than its lead asks
  (the leaves' delay cells making up the rest), to move ``u_model0``'s branch
  off the clock root. Its tree stage chose the same taps as t3, because
  ``u_model0``'s second-level tap misses its wanted start by 0.135 ns on the
  stage's estimate, more than the 0.1 ns allowed (section 3), so the run was
  stopped and the setting dropped.
- t8 let a branch try a tap up to 0.2 ns past its wanted start on the
  tree stage's length allowance, the lead that the stage then measures
  deciding, and gave each branch on a tap a buffer of its own, after the
  record of section 3 showed that SRAM inputs take 10 to 24 buffers on
  branches from the second-level net against 160 to 291 on most from the
  root. The stage tried that net for ``u_fifo_out``, ``u_model0`` and
  ``u_weight0`` and moved each back on measured leads of 0.467 to 0.529 ns,
  while ``u_weight1`` stayed there. Hold buffers fell to 1,942, under the
  target, with setup +0.423 ns and hold +0.101 ns in sign-off's timing
  checks. Built again in the working folder at 8 threads it gave the same
  final DEF, which is the release layout.
- t9 also kept a branch on a tap up to 0.45 ns short, the leaves making up
  the rest, to hold those three branches on the second-level net. Its tree
  stage held ``u_model0`` and ``u_fifo_out`` there (50 and 111 buffers at
  their inputs) but put ``u_model1``, ``u_weight0`` and ``u_weight1`` on
  the fourth-level net, whose SRAM inputs then took 108 to 172 buffers
  each: 2,151 in all.

t6 was also built again with the tree stage of t8 and its two new settings
at their defaults (no margin, shared tap buffers), and gave t6's final DEF
(``3e0094a2``), as the rebuilt releases 1.0, 1.1 and 1.2 gave theirs.

The congestion picture draws the release layout's tree-stage database
routed again with the flow's layer adjustments in the same window as release
1.2's (release 1.2 record, section 3; ``make congestion-pictures``). That
rerun's tightest area is 100%, at (1526.4, 1339.2) um, and the final global
route's 99%, at (1526.4, 1324.8) um, both south of the gap between the
weight SRAMs, where release 1.2's was.

.. image:: congestion_r13.png
   :width: 400

3. Hold buffers
===============

Five different attempts were made to bring the hold buffers under 2,100
while every hold slack stays at +0.100 ns or more. The first four missed:

1. Leads aimed higher at the tree stage (t2): 2,378, since the trim then
   cut leads after the route stage's hold repair.
2. The trim run ahead of the route stage's hold repair (t3): 2,215.
3. A higher and narrower trim aim (t4): 2,261, the SRAM inputs' gain lost at
   the pin registers' inputs.
4. Release 1.2's own netlist in place of the grade's synthesis (t5): 2,248
   at the ECO stage against 2,143 for t3.
5. Branches tried on later taps, each with a tap buffer of its own (t8):
   1,942, which meets the target. t9, a variant of it, gave 2,151.

The table gives the hold buffers by the pin that they protect
(``scripts/hold_buffers.py`` on the final DEFs) for release 1.2, the best
layout on release 1.2's branch rule (t6) and the release layout (t8).

======================  ============  ============  ============
Place                            1.2            t6      1.3 (t8)
======================  ============  ============  ============
SRAM input                     1,332         1,298         1,101
scan input                       435           514           470
flop data                        260           358           320
other                             29            45            51
total                          2,056         2,215         1,942
======================  ============  ============  ============

On release 1.2's branch rule the grade's layouts took fewer buffers at SRAM
inputs than release 1.2's but more at the data and scan inputs of flops. At
flops inside the SRAM wrappers, nearly all of them pin registers, these rose
from 583 in release 1.2 to 803 in t6, while those at other flops fell from
112 to 69 (``scripts/hold_buffers.py --by-unit``). The leads' leaf delay
cells clock the pin registers later than the rest of the tree, so paths
into them from ordinary flops are short at the fast corner. In t8 the
wrappers' flops take 722 and the others 68.

The buffers at SRAM inputs follow each branch's lead at the fast corner.
The table gives, for each SRAM, the net that its ``clk_core`` branch starts
on (the tree stage's log, and ``make r12-branch-taps`` and ``make
r13-branch-taps``, which run the tree stage's script on the placed database
and print the taps that it weighs), its lead at the fast corner from the
clock report (section 4, the A port where there are two) and the buffers at
its inputs (``scripts/hold_buffers.py --by-sram``). The FIFOs' buffers count
both their branches.

==============  ==========  ==========  ==========  ==========  ==========  ======  ======  ======
SRAM            Start 1.2   Start t6    Start 1.3   Lead t6     Lead 1.3    1.2     t6      1.3
==============  ==========  ==========  ==========  ==========  ==========  ======  ======  ======
``u_model0``    level 2     root        root        0.409       0.417        6       189     211
``u_model1``    level 2     level 2     level 2     0.511       0.502        75      10      3
``u_model2``    level 2     level 2     level 2     0.497       0.487        19      24      10
``u_model3``    root        root        root        0.365       0.364        238     291     230
``u_model4``    root        root        root        0.399       0.458        218     197     64
``u_weight0``   root        root        root        0.420       0.407        182     170     198
``u_weight1``   root        root        level 2     0.499       0.495        203     54      1
``u_fifo_in``   root        root        root        0.416       0.397        271     203     261
``u_fifo_out``  root        root        root        0.473       0.456        120     160     123
==============  ==========  ==========  ==========  ==========  ==========  ======  ======  ======

In t6, branches whose fast lead is 0.49 ns or more took 10 to 54 buffers;
those at 0.48 ns or less took 160 to 291. In t8 the order is the same: 1 to
10 at 0.487 ns and more, 64 and 123 at 0.458 and 0.456 ns, 198 to 261 at
0.417 ns and less. All the slow-corner leads lie
between 0.94 and 1.0 ns, so the difference is in how the two clock paths
scale between the corners. ``make r13-sram-hold-paths`` reports the worst
hold path into each SRAM's data inputs at the fast corner, and one given
path at either corner, on a layout with the parasitics of the grade's
sign-off. On t6 two paths were read at both corners:

================================  ======================  ======================
Path (register into SRAM pin)     ``u_model3``            ``u_model1``
                                  ``bist_data_q[4]``      ``b_din_q[23]``
                                  into ``B_BIST_DIN[4]``  into ``B_DIN[23]``
================================  ======================  ======================
Branch start                      root                    level 2
Register clock after the split,   2.032 / 0.929           1.164 / 0.551
slow / fast (ns)
of which leaf delay cells         0.838 / 0.362           0.124 / 0.052
SRAM clock after the split,       1.353 / 0.647           0.471 / 0.192
slow / fast (ns)
Lead on the path, slow / fast     0.583 / 0.245 (0.42)    0.576 / 0.315 (0.55)
(ns, fast share)
Hold slack at the fast corner     +0.156 ns, 2 buffers    +0.112 ns, 1 buffer
================================  ======================  ======================

The split is where the two clock paths part: the pad's output for a branch
at the root, the second-level net for one there. The arrivals are those of
the hold check, early on the register's side and late on the SRAM's, so the
lead on a path is below the branch's mean lead of section 4. On
``u_model3``'s path both clock paths run about 2 and 1.35 ns beyond the
split at the slow corner, and the lead is their small difference: the leaf
delay cells (a ``dlygate4sd3`` and a ``dlygate4sd2``) keep 0.43 of their
slow delay at the fast corner, the tree's buffers 0.47 and the long branch
0.48, so the lead keeps only 0.42 of its slow value. On ``u_model1``'s path
the split is later, the leaf takes a buffer instead of delay cells, and the
short branch keeps 0.41 of its slow delay, so the lead keeps 0.55. Only
these two paths were read at both corners; the other branches' paths were
not, so the share of each cause in them is not measured.

3.1 ``u_model0``
----------------

``u_model0``'s pin registers all lie below the tree's second-level net
(``clknet_2_0_0``), in release 1.2 as in the grade, and release 1.2's
branch started there. The tree stage takes a tap only if its arrival plus
an allowance for the branch's length (0.15 ns, and 0.15 ns more for each
whole 700 um step) lies before the branch's wanted start. In the grade that net's driver lies
1,426 um from the SRAM's clock pin, against 1,327 um in release 1.2, past
two steps, so the allowance rose from 0.30 to 0.45 ns, and 0.677 + 0.45 =
1.127 ns missed the wanted start of 0.992 ns; with 0.30 ns it would have
fitted. The branch therefore starts at the root, 0.436 ns, as for the other
root branches, and its fast lead fell to 0.409 ns with 189 buffers at its
inputs. t7 allowed a tap to miss by 0.1 ns, short of the 0.135 ns here.
t8 tried that net for ``u_model0`` with a buffer of its own: the tree
stage measured a lead of 0.529 ns from there, 0.371 ns short of its aim,
and moved the branch back to the root (section 3.2), so the allowance's
step was not what kept the branch off the net in the grade.

3.2 Branch taps of the release layout
--------------------------------------

The release layout (t8) lets a branch try a tap whose arrival and length
allowance lie up to 0.2 ns past its wanted start, and gives each branch on
a tap a buffer of its own, so that the branches hung later do not load
those before them (specification, section 20.10). The tree stage's log
shows what it tried::

    cts: u_fifo_out_clk_core_branch leads by 0.474 ns from clknet_2_0_0__00597_, which is too late
    cts: u_model0_clk_core_branch leads by 0.529 ns from clknet_2_0_0__00597_, which is too late
    cts: u_model1_clk_core_branch leads by 0.506 ns from clknet_4_0_0__00597_, which is too late
    cts: u_weight0_clk_core_branch leads by 0.467 ns from clknet_2_0_0__00597_, which is too late
    cts: u_weight1_clk_core_branch starts on clknet_2_0_0__00597_ at 0.677 ns, above 255 of its 255 pin registers

Only ``u_weight1`` changed its start, from the root to the second-level net,
and its SRAM inputs went from 54 to 1 buffer. The other SRAMs kept their
starts and still moved by up to 133 buffers against t6: ``u_model4`` fell
from 197 to 64 at the root, while ``u_fifo_in``, ``u_model0`` and
``u_weight0`` rose by 58, 22 and 28. Part of t8's gain is therefore the
variation between layouts rather than the rule. No run gave the branches
buffers of their own without the later taps, so the share of each setting
was not separated, and no second layout on t8's settings with another
placement was built to measure the spread.

4. SRAM clock leads
===================

The trim measures each lead as the clock report does, from late arrivals
with the 5% derates on global routes at the slow corner (specification,
section 20.10, design review H1). In the grade it runs twice: in the route
stage on the global routes ahead of hold repair, and in the trim stage on
the detailed-routed database. The table gives each branch's lead in ns as
the route stage's trim reads it before and after, the trim stage after, and
the clock report on the final layout at the slow and the fast corner.

===========================  ============  ===========  ===========  ===========  ===========
Branch                       Route before  Route after  Trim after   Report slow  Report fast
===========================  ============  ===========  ===========  ===========  ===========
``u_model0`` ``clk_core``    1.007 0.987   0.970 0.954  0.970 0.955  0.970 0.955  0.417 0.410
``u_model1`` ``clk_core``    0.943 0.944   0.942 0.942  0.942 0.942  0.942 0.942  0.502 0.503
``u_model2`` ``clk_core``    0.916 0.916   0.946 0.937  0.946 0.937  0.946 0.937  0.487 0.485
``u_model3`` ``clk_core``    1.059 1.048   0.961 0.950  0.961 0.950  0.961 0.950  0.364 0.360
``u_model4`` ``clk_core``    0.963 0.983   0.971 0.991  0.971 0.991  0.971 0.991  0.458 0.466
``u_weight0`` ``clk_core``   1.057 1.051   0.972 0.966  0.972 0.967  0.972 0.967  0.407 0.405
``u_weight1`` ``clk_core``   0.981 0.970   0.981 0.971  0.981 0.971  0.981 0.971  0.495 0.491
``u_fifo_in`` ``clk_core``   1.037         0.938        0.942        0.942        0.397
``u_fifo_in`` ``clk_if``     1.041         0.936        0.937        0.840        0.391
``u_fifo_out`` ``clk_core``  0.943         0.951        0.951        0.951        0.456
``u_fifo_out`` ``clk_if``    0.963         0.962        0.962        0.931        0.436
===========================  ============  ===========  ===========  ===========  ===========

Where a branch has two numbers, they are its A and B ports. The route
stage's trim moved six branches: ``u_fifo_in``'s two branches,
``u_model0``, ``u_model3`` and ``u_weight0`` down by a ``sg13g2_buf_1``
ahead of the last buffer, ``u_model0`` and ``u_fifo_in``'s ``clk_if``
branch then back up by moving a share of their leaf cells to the next delay
cell, and ``u_model2`` up by such a share. The trim stage after detailed
routing found nothing to change.

The clock report's leads on the final layout are 0.840 to 0.991 ns at the
slow corner, inside the grade's window of 0.7 to 1.0 ns, and 0.360 to 0.503
ns at the fast corner. On the ``clk_core`` branches the trim stage and the
report agree to the picosecond, which closes the difference of up to 0.05 ns
that release 1.2 left (design review, G4). On the two ``clk_if`` branches
the report reads 0.097 and 0.031 ns less than the trim stage: it counts the
``clk_if`` registers behind the FIFOs' port inputs alone (76), while the
trim takes every register that starts a path into the port (107), and the
two means differ. Both leads lie inside the window. In the first release
layout (t6) the leads were 0.887 to 0.996 ns at the slow corner and the
``clk_if`` differences 0.037 and 0.050 ns.

5. Timing at 8.333 ns
=====================

The first placed run (t1's placement) had a worst setup of -0.105 ns at the
slow corner, and every one of the 30 worst ``clk_core`` endpoints that its
report lists was a read capture register at an SRAM's output, since
placement times ideal clocks and the
SRAM clock lead exists only once the tree is built. Every other path met
timing at placement. The flow repairs at the grade's clock from placement
on, with the repair aiming at +0.3 ns, and t1 already closed every class at
sign-off.

The table gives the worst setup endpoint of each class in the ``func`` mode,
where all of them sit at the slow corner: in release 1.2 at 9.708 ns, the
same layout at 8.333 ns (its slack less 1.375 ns, which a timing run of that
layout with the grade's constraints confirmed, specification section 20.2),
the first release layout t6 and the release layout t8
(``release_1p3_endpoints.rst``, sections 1 and 2).

====================  ==========  ==========  ==========  ==========  ==============================================
Class                 1.2, 9.708  1.2, 8.333  t6          1.3 (t8)    Worst endpoint of release 1.3
====================  ==========  ==========  ==========  ==========  ==============================================
SRAM read             +1.870      +0.495      +0.387      +0.423      ``u_model4`` ``B_DOUT[14]`` into ``b_dout``
update (stage 5)      +1.559      +0.184      +0.292      +0.506      ``p_mix[2]`` into ``write_pin[4]``
coder range update    +1.602      +0.227      +0.608      +0.516      ``low_factor[2]`` into ``low[20]``
product sum           +1.498      +0.123      +0.468      +0.586      ``stretch_select[0][3]`` into ``dot[25]``
(stage 3)
BIST                  +1.799      +0.424      +1.052      +0.731      ``mbist_bus[10]`` into ``u_weight0.fail_q``
mixer loop, other     +1.885      +0.510      +0.807      +0.846      ``dot[12]`` into ``p8[0]``
crossing              +2.163      +0.788      +1.030      +0.896      ``u_fifo_in`` ``A_DOUT[0]`` into ``bist_dout``
register              +2.235      +0.860      +0.921      +0.926      ``counter_select[49]`` into ``word_updated``
====================  ==========  ==========  ==========  ==========  ==============================================

The ``bist`` mode gives the same figures, since it times the functional
paths as well. No endpoint of any class is under +0.200 ns, and 27 are under
+0.500 ns, all SRAM reads, against 11 in t6 (6 update, 4 product sum, 1 SRAM
read) and 119 in release 1.2's layout at 8.333 ns. The shift mode's worst
setup is +1.947 ns at the slow corner, an output port path bounded at the
core period.

The SRAM read and the coder were named as the bounds of any faster grade
(specification, section 20.4). The worst read, ``u_model4``'s port B, went
from +0.495 ns on release 1.2's layout at 8.333 ns to +0.387 ns in t6 and
+0.423 ns in t8, at a lead of 0.991 ns in t8 (0.954 ns in t6, 0.942 ns in
release 1.2). Why t6's read lost 0.108 ns against release 1.2's at a higher
lead was not traced. The coder's range update went from +0.227 ns to +0.608
ns in t6 and +0.516 ns in t8, after synthesis at 8.333 ns and repair at
+0.3 ns. On the release layout the read would reach zero slack at about
7.91 ns, the update at about 7.83 ns and the coder at about 7.82 ns (each
slack taken off 8.333 ns, estimates that hold the layout fixed), so the SRAM
read now binds first.

Hold is +0.101 ns over every mode and corner, at an SRAM input at the fast
corner (``u_fifo_out.bist_data_q[24]`` into ``B_BIST_DIN[24]``), after the
last round on extracted parasitics delayed 46 endpoints (72 in t6, whose
worst hold was +0.103 ns). The 20 worst setup and
hold endpoints of each mode are in ``release_1p3_endpoints.rst``, sections 3
and 4.

6. Release 1.2 against the grade
================================

Setup and hold by mode and corner, and the power check's groups, come
from release 1.2's recorded run and the grade's release run
(``scripts/signoff_compare.py``). Release 1.2's setup is at 9.708 ns and
the grade's at 8.333 ns.

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup 1.2  Setup 1.3  Hold 1.2  Hold 1.3
=====  ======  =========  =========  ========  ========
func   slow    +1.498     +0.423     +0.138    +0.123
func   typ     +3.593     +2.965     +0.126    +0.120
func   fast    +3.970     +3.336     +0.103    +0.101
shift  slow    +2.700     +1.947     +0.358    +0.388
shift  typ     +5.775     +4.464     +0.229    +0.223
shift  fast    +7.024     +5.701     +0.106    +0.121
bist   slow    +1.498     +0.423     +0.138    +0.123
bist   typ     +3.593     +2.965     +0.126    +0.120
bist   fast    +3.970     +3.336     +0.103    +0.101
=====  ======  =========  =========  ========  ========

Power by the power check's own groups, in mW:

=============  =======  =======  =======
Group (mW)     1.2      1.3      Change
=============  =======  =======  =======
clock          11.946   13.728   +1.782
sequential     30.104   34.905   +4.801
combinational  7.775    8.863    +1.089
macro          69.040   80.465   +11.426
pad            3.736    4.343    +0.607
internal       106.286  121.901  +15.615
switching      16.180   20.270   +4.090
leakage        0.133    0.133    -0.000
total          122.600  142.304  +19.705
=============  =======  =======  =======

Power by cell class is ``scripts/wire_classes.py power`` on the final DEFs
and the power checks' ``instances.tsv``, in mW:

=========================  ============  ============
Class                               1.2           1.3
=========================  ============  ============
clock tree                       11.946        13.728
flops                            29.665        34.407
lockup latches                    0.019         0.021
logic                             5.693         6.693
repair buffers                    1.654         1.645
hold buffers                      0.307         0.404
scan-enable tree                  0.000         0.000
tie cells                         0.000         0.000
spare cells                       0.419         0.476
antenna diodes                    0.000         0.000
SRAMs                            69.040        80.465
placeholder                       0.000         0.000
pads                              3.736         4.343
fill and decap                    0.121         0.121
clock tree, SRAM branches         4.191         5.536
total                           122.600       142.304
=========================  ============  ============

The grade draws 142.3 mW on the workload against 142.4 mW estimated in the
specification (section 20.9), the same as t6 (142.3 mW). The SRAMs (+11.4
mW), the flops (+4.7 mW) and the clock tree (+1.8 mW, of which the SRAM
branches +1.3 mW) scale with the clock; logic rose by 1.0 mW and the hold
buffers by 0.10 mW.

The static drop on each rail at the workload's power, and scaled by 1.25 to
the specification's load, from the ir check:

====  ====================  ====================  ====================
Rail  1.2                   1.3                   1.3 at 1.25 times
====  ====================  ====================  ====================
VDD   0.869% (10.4 mV)      1.02% (12.2 mV)       1.28% (15.3 mV)
VSS   0.968% (11.6 mV)      1.13% (13.5 mV)       1.41% (16.9 mV)
====  ====================  ====================  ====================

Both rails stay under the locked 1.6% at the workload's power (2% at 1.25
times it). The drop at 1.25 times is the measured drop scaled, not a run of
its own.

Cells by class is ``scripts/cell_classes.py`` on the final DEFs:

================  ============  ============
Class                      1.2           1.3
================  ============  ============
logic                   16,439        16,642
flops                    5,794         5,794
clock tree               1,803         2,138
hold buffers             2,056         1,942
repair buffers           4,791         4,546
tie cells                  596           596
antenna diodes             236           233
spare cells                618           624
lockup latches              18            18
scan-enable tree           996         1,007
total                   33,347        33,540
================  ============  ============

The grade has 193 more cells than release 1.2: 203 logic and 335 clock tree
(the tree builder's own buffers 1,164 against 969, the leaves' delay cells
934 against 796), with 114 fewer hold buffers and 245 fewer repair buffers.
The hold buffers by place are in section 3.

Wire by class is ``scripts/wire_classes.py wires`` on the final DEFs, in um:

=========================  ============  ============
Class                               1.2           1.3
=========================  ============  ============
clock tree                      160,047       161,062
scan chain                      106,877       110,445
SRAM pins                       155,078       163,054
spare and tie                    19,988        21,622
pads                             42,374        41,176
signal                        2,032,825     2,108,392
clock tree, SRAM branches        65,951        61,486
scan chain, enable tree          91,551        91,632
pads, special wiring              4,270         4,270
nets with hold buffers          127,154       135,612
nets with antenna diodes         43,921        46,920
nets with repair buffers      1,387,835     1,423,258
total                         2,517,188     2,605,751
router total                  2,512,918     2,601,481
=========================  ============  ============

The grade has 88,563 um more wire, 76 mm of it signal wire, most in
``u_coder`` (+31.8 mm), ``u_fifo_out`` (+14.6 mm), ``u_bank`` (+13.5 mm),
``u_fifo_in`` (+12.8 mm) and ``u_out`` (+11.1 mm), and 8.5 mm on the nets
of hold buffers.

7. Sign-off
===========

7.1 Release layout (t8)
-----------------------

``signoff run signoff/aubisque120.toml --record`` on the release layout gave
SIGNOFF PASS and wrote its figures to ``runs/signoff.csv`` (commit
``c60daeb``)::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 1132 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_qualities_per_us=19.938 synth_cells=23546 die_area_um2=9.5172e+06
    core_area_um2=5.2819e+06 cell_area_um2=6.3688e+05 wire_length_um=2.6015e+06
    power_mw=142.3 period_ns=8.333 setup_slack_ns=0.42338 hold_slack_ns=0.10082
    timed_endpoints=47072 exceptions=24 excepted_endpoints=7503 max_delays_ns=8.333
    SIGNOFF PASS aubisque120: 31 passed; not applicable: rebuilt, levels, record

``signoff run signoff/aubisque120.toml --release`` on the same layout then
gave::

    PASS  faults       1 of 1 items passed, 801 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aubisque120: 32 passed; not applicable: rebuilt, levels

Other runs on the release layout:

- The kit's extra DRC rules (``signoff run signoff/aubisque_extra.toml -D
  layout=r13/layout --only drc``): PASS, 863 rules with density and 0
  markers, in 2,748 s. A first run was stopped after 22 minutes to keep
  the machine's memory for the clean build's sign-offs (section 8).
- The strict antenna deck (``make r13-antenna-strict``): ANTENNA PASS, 0
  markers over a ratio of 220 and 0 between 200 and 220, in 2,081 s.
- ``make r13-own-checks``: every check passed (``layout_targets: all
  passed``); scan shift through all eight chains on the final netlist,
  reset from X, spares (127.9 um), decap, layers, clock report at slow and
  fast, keep-out and floorplan (utilization 50.2%).
- ``make r13-views``: PASS, 16 views and 24 read-backs. The SDC views give
  ``clk_core`` at 8.333 ns, the simulation netlist ran the bench's ``apb``
  case (seed 9) at 8.333 ns to BENCH PASS, and the LVS netlist
  (189,979 instances) equals the database of the grade's sign-off.

7.2 First release layout (t6)
-----------------------------

The recorded run, ``signoff run signoff/aubisque120.toml --record`` on t6,
wrote its 14 figures to ``runs/signoff.csv`` but ended in
SIGNOFF FAIL on one check::

    FAIL  faults       0 of 1 items passed, 714 s
        fail model_wen_stuck: no item of bench:run/test=mbist,seed=10 went from pass to fail
        (fail run/test=workload,seed=1,period_ns=8.333: BENCH FAIL workload at 5414.8 ns ...)

The planted fault (a write enable stuck in the model SRAMs' wrapper) was
caught, but by a run whose name the fault's entry did not give: the grade's
bench runs carry ``+period_ns=8.333`` and their names with it. The fault's
entry moved from the shared configuration into the 103 MHz releases' modes
file, and the grade's configuration names its own run
(``bench:run/test=mbist,seed=10,period_ns=8.333``). Every other check
passed, with these figures::

    figures: bench_qualities_per_us=19.938 synth_cells=23546 cell_area_um2=6.4082e+05
    wire_length_um=2.6087e+06 power_mw=142.28 period_ns=8.333 setup_slack_ns=0.29183
    hold_slack_ns=0.10331 timed_endpoints=47071 exceptions=24 excepted_endpoints=7501 max_delays_ns=8.333

``signoff run signoff/aubisque120.toml --release`` on the same layout then
gave::

    PASS  faults       1 of 1 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aubisque120: 32 passed; not applicable: rebuilt, levels

Other runs on t6:

- The kit's extra DRC rules (``signoff run signoff/aubisque_extra.toml -D
  layout=r13/layout --only drc``): PASS, 863 rules with density and 0
  markers, in 2,746 s.
- ``make r13-own-checks``: every check passed, the layout targets with the
  hold buffer target open (``layout_targets: passed, 1 open``); scan shift
  through all eight chains on the final netlist, reset from X, spares
  (128.6 um), decap, layers, clock report at slow and fast, keep-out and
  floorplan (utilization 50.2%).
- ``make r13-views``: PASS, 16 views and 24 read-backs. The SDC views give
  ``clk_core`` at 8.333 ns, the simulation netlist ran the bench's ``apb``
  case (seed 9) at 8.333 ns to BENCH PASS, and the LVS netlist
  (189,883 instances) equals the database of the grade's sign-off.
- The strict antenna deck (``make r13-antenna-strict``): ANTENNA PASS, 0
  markers over a ratio of 220 and 0 between 200 and 220, in 2,364 s. A
  first run was stopped after 28 minutes to keep the machine's memory for
  the clean build's sign-offs (section 8), and the second ran to its end.

8. make signoff and CI
======================

``make signoff`` ran from a clean clone of ``c60daeb`` (the flow and
configurations of the release layout) in a new build folder, with an empty
``HOME``. It exited 0 in 6,634 s (1 h 51 min), with the four layouts and
their GDS done in 19 minutes::

    signoff: started 22:32:57
    signoff: layouts done 22:52:14
    SIGNOFF PASS aubisque: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS aubisque-r12: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS aubisque-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS aubisque120: 32 passed; not applicable: rebuilt, levels
    signoff: finished 00:23:31
    make signoff: exit 0 in 6634 s

It gave the four final DEFs of the working build: ``a1f82fad`` (1.0),
``222ec1d9`` (1.1), ``0b126576`` (1.2) and ``2e45dd79`` (1.3), and the own
checks of all four layouts passed, release 1.2's hold buffer target printed
open (``layout_targets: passed, 1 open``) and the grade's ``all passed``.
The working build's extra DRC rules ran beside it from its fourth to its
26th minute, when they were stopped because memory had reached 38 of 47 GB
with its two sign-offs, and the strict antenna deck and the extra DRC rules
ran beside its last 16 and 9 minutes, so its wall time is somewhat longer
than the machine alone would take.

A first run of the same target from a clean clone of ``1845d17`` gave
SIGNOFF PASS for releases 1.0 (31 checks) and 1.2 (32), but the kernel
killed release 1.1's sign-off for lack of memory when the kit's extra DRC
rules on the working build ran beside it with two other sign-offs (memory
reached 44 of 47 GB). That DRC run was stopped at once, the target was
stopped in release 1.3's sign-off, and the run above started again from a
new clone and build folder.

For the first release layout, ``make signoff`` ran from a clean clone of
``f391b6f`` in a new build folder, with an empty ``HOME``. It exited 0 in 7,533 s (2 h 05 min), with the four layouts and
their GDS done in 23 minutes::

    signoff: started 16:47:12
    signoff: layouts done 17:10:31
    SIGNOFF PASS aubisque: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS aubisque-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS aubisque-r12: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS aubisque120: 32 passed; not applicable: rebuilt, levels
    signoff: finished 18:52:45
    make signoff: exit 0 in 7533 s

It gave the four final DEFs of the working build: ``a1f82fad`` (1.0),
``222ec1d9`` (1.1), ``0b126576`` (1.2) and ``3e0094a2`` (1.3), and the own
checks of all four layouts passed, the hold buffer targets of 1.2 and 1.3
printed open (``layout_targets: passed, 1 open``). The run was not alone on
the machine: the grade's ``--release`` sign-off, the extra DRC rules, the
hand-off views and the strict antenna deck ran beside it, so its wall time
is longer than the machine alone would take (release 1.2's three releases
took 68 minutes alone). Memory reached 41 of 47 GB while three sign-offs and
the antenna deck ran together, and the antenna deck was stopped then.

``make ci`` (through ``.ci/run``) passed from a clean clone of ``c60daeb``
in a new build folder with an empty ``HOME`` in 863 s, with the extra DRC
rules and the strict antenna deck running beside it, so not on an idle
machine.

For the first release layout, ``make ci`` (through ``.ci/run``) passed
from a clean clone of ``fe196df`` in a new build folder with an empty ``HOME``, on a machine otherwise idle,
in 897 s. It runs the grade through placement in place of release 1.2
(with both, a first timing took 1,329 s), and the grade's bench, whose
build alone takes six minutes, beside the other function sign-offs.

9. Not done or open
===================

Open at release 1.3:

- Part of the fall in hold buffers from t6 to t8 is variation between
  layouts (section 3.2): the share of each of t8's two settings was not
  separated, and no second layout on t8's settings was built, so a rebuild
  after any change may land over 2,100 again.
- ``u_model0``'s branch still starts at the root, since the second-level
  net, 1,426 um away, gave a measured lead of 0.529 ns, and its SRAM inputs
  take 211 hold buffers (6 in release 1.2, whose branch started there). The
  tree stage's length allowance still counts whole 700 um steps (design
  review, H8).
- The hold buffers at SRAM inputs follow the branches' leads at the fast
  corner, which are lowest for branches that start at the root and run far
  (section 3); two paths of t6 were read at both corners, the others were
  not.
- On the two ``clk_if`` branches the trim stage and the clock report count
  different pin registers and differ by 0.097 and 0.031 ns (section 4).
- The worst SRAM read fell from +0.495 ns on release 1.2's layout at 8.333
  ns to +0.387 ns in t6 at a higher lead; its cause was not traced. It is
  +0.423 ns in t8 and now binds the grade.
- The zero-slack periods of section 5 are estimates that hold the layout
  fixed; no layout was built at another period.
- The grade's registers read as release 1.2's (``CONFIG`` 0x15), so
  software cannot tell the grades apart from the chip.
- Every item open at release 1.2 stays open, except the trim stage's
  measure of the lead on the ``clk_core`` branches (design review, G4),
  which the grade closes.

Not run: a sign-off of the grade at any other period, the kit's extra DRC
rules and the strict antenna deck on the layouts of t1 to t5 and t9, and a
sign-off of t9.
