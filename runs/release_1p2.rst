.. ===========================================================================
.. release_1p2.rst : record of release 1.2, laid out again
.. ===========================================================================

=====================
Release 1.2 record
=====================

1. Summary
==========

Release 1.2 is release 1.1's logic laid out again on every layer on the same
die, pads, bond pads and pinout (specification, section 19). The layout of the
sources of commit ``81d74bc`` is the release layout. Its final DEF has md5
``b0a4b133`` at 8 threads, and a clean build of that commit in a fresh clone
with an emptied build folder gave the same file. The same clean build gave
release 1.0's ``a1f82fad`` and release 1.1's ``222ec1d9``, as before this
work. The recorded sign-off run on the layout failed on clock slew at
register clock pins (section 9), so release 1.2 is not signed off.

The table gives each target of release 1.2 against release 1.1, with the run
that measured it. "Sign-off" is ``signoff run signoff/aubisque_r12.toml
--record`` on that layout (section 9), and "targets" is ``make
layout-targets`` (``scripts/layout_targets.py``) on the same layout.

=============================================  =====================  =====================  ===========
Figure                                         Release 1.1            Release 1.2            Run
=============================================  =====================  =====================  ===========
Final global-route overflow                    283 tracks, 243 edges  3 tracks, 2 edges      targets
Tightest area of the final global route        104%                   97%                    targets
Routed wire (``wire_length_um``)               2,924,710 um           2,516,991 um           sign-off
Power on the workload (``power_mw``)           125.42 mW              121.60 mW              sign-off
Worst hold, every mode and corner              +0.074 ns              +0.111 ns              sign-off
Worst setup, every mode and corner             +1.462 ns              +1.761 ns              sign-off
Hold buffers                                   2,239                  1,953 (missed)         targets
Standard cells without fill and decap          32,986                 32,922                 targets
Flops outside the scan chains                  2                      0                      targets
Chain lengths                                  721 to 732             722 to 732             targets
Spare clusters with every cell unused          103 of 106             103 of 103             targets
Farthest flop from a wholly unused cluster     191.7 um               131.8 um               targets
=============================================  =====================  =====================  ===========

The macro placement, the power grid and the clock structure of the
specification's section 15 are kept: the branches, their taps and the trees
are built as before, and release 1.2 changes only the cells that make up a
short lead on the pin registers' leaves and sets the leads again after
routing. No design review was run, since neither macro placement nor the
clock structure changed.

The spare clusters are planned from the placed flops as in release 1.0, which
gives 103 clusters on this placement against 106 on release 1.0's. The hold
buffer target of 1,500 is missed after three different attempts (section 6)
and stands in ``signoff/pending`` with its best figure and cause.

2. Runs
=======

Every layout run of this work is listed, failed ones too. Trials 1 to 6 were
built from scripts between commits ``9cc62c2`` and ``81d74bc`` in the working
build folder, and each took 2 to 5 minutes at 8 threads. Overflow is the
global router's final figure and the tightest area its last report, both from
the route stage's log. Setup and hold are the flow's own figures on global
routes at the final stage (worst over every mode and corner) unless a
sign-off run is named. Cells count the standard cells without fill and decap
(``scripts/cell_classes.py``).

======  ===================================================  ===============================================
Run     Setting or script changed                            Cause it answered
======  ===================================================  ===============================================
t1      placer keeps its repair buffers                      wire and power record, section 3
t2      one delay cell a leaf, lead aimed at 0.85 ns, trim   SRAM branch power, hold at SRAM inputs
        stage, setup repair margin 1.4 ns
t3      trim stage mended (t2 stopped in it)                 the trim could not resize held cells
t4      placer's routing target 0.9; hold margins 0.15 ns    tightest area 105% between the weight SRAMs;
                                                             extraction reads less hold than global routes
t5      margins 0.1 ns and a repair round on extracted       fewer hold buffers, and the hold miss that
        parasitics (margin 0.13 ns)                          sign-off found on ``pwdata[0]`` in t4
t6      margins 0.15 ns, extracted round margin 0.105 ns     t5 added 3,779 cells
t7      extracted round delays only the endpoints under      t6's whole-design repair added 1,006 cells for
        its margin                                           3 endpoints under the margin
======  ===================================================  ===============================================

The figures of each run follow.

======  ========  ========  ============  ========  ========  ============  ======  ==========================
Run     Overflow  Tightest  Wire (um)     Setup     Hold      Hold buffers  Cells   Outcome
======  ========  ========  ============  ========  ========  ============  ======  ==========================
1.1     283       104%      2,924,710     +1.462    +0.074    2,239         32,986  sign-off of release 1.1
t1      6         102%      2,619,796     +1.264    +0.100    2,629         34,083  setup and cells over target
t2      6         102%      n/r           n/r       n/r       n/r           n/r     stopped in the trim stage
t3      6         105%      2,552,798     +1.681    +0.082    1,221         32,170  tightest area over 100%
t4      3         97%       2,516,957     +1.752    +0.150    1,950         32,919  sign-off (timing only):
                                                                                    hold -0.042 at ``pwdata[0]``
t5      2         96%       n/r           +1.678    +0.140    5,072         36,044  extracted round's scenes
                                                                                    lacked parasitics
t6      3         97%       n/r           n/r       n/r       2,956         n/r     1,006 cells added
t7      3         97%       2,516,990     +1.752    +0.150    1,953         32,922  release layout
======  ========  ========  ============  ========  ========  ============  ======  ==========================

In t4 the sign-off command ran with ``--only parasitics,slack,crossings,power``
on the layout. It gave setup +1.761 ns and hold +0.111 ns everywhere except two
port paths, ``pwdata[0]`` into ``clamp_flag`` (-0.042 ns) and into
``procmon_enable`` (+0.083 ns), at the fast corner. The flow had timed the
first at +0.31 ns: the global routes price the 1 mm pad net at 0.24 pF and
0.53 ns, where extraction gives 0.145 pF and 0.18 ns. The crossing check found
the new snapshot flop (``u_core.u_apb.snapshot_clamp_seen``) unlisted, and
the release 1.2 configuration got its entry (section 8).

In t5 the round on extracted parasitics read the files for the functional
scenes only, so the shift and BIST scenes were timed without parasitics, read
-0.266 ns and took 3,779 cells. With every scene fixed, a repair of the whole
design at margin 0.13 and 0.105 ns still added 2,686 and 1,962 cells, and in t6
(global-route margins 0.15 ns) 1,006 cells, although only 3 endpoints were
under 0.105 ns on extracted parasitics. The round now puts one delay cell
ahead of each such endpoint and resizes it until the endpoint clears the
margin (``flow/hold.tcl``). In t7 it added 3 cells::

    hold: 3 endpoints under 0.105 ns on extracted parasitics
    hold: u_core.u_apb.clamp_flag$_DFF_PN0_/D from -0.042 to +0.196 ns by a sg13g2_dlygate4sd3_1
    hold: u_core.g_model4.u_model4.a_addr_q[1]$_DFF_P_/D from +0.105 to +0.146 ns by a sg13g2_buf_1
    hold: u_core.u_apb.procmon_enable$_DFFE_PN0P_/D from +0.082 to +0.118 ns by a sg13g2_buf_1

3. Routability
==============

The keep trial of the wire and power record (section 3) was the first run:
with the placer's repair buffers kept, the final overflow fell from 283 to 6
tracks and the wire by 10%. The router's tightest area stayed at 102 to 105%
of what detailed routing can fill, always just south of the gap between the
two weight SRAMs (1569.6, 1281.6 um), where the mixer meets the weight
memories, while the placer's own routing estimate read 0.98 of its target
there. A lower routing target for the placer (0.9) spread that region: the
tightest area moved to (1526.4, 1108.8) um at 97%, the overflow fell to 3
tracks on 2 edges, and the wire fell by another 1.3%.

The pictures are drawn by ``make congestion-pictures``
(``scripts/congestion_picture.tcl``), which routes each release's clock-tree
database again with the flow's layer adjustments and draws the fill of every
gcell (usage over capacity on Metal2 to Metal5, the adjustment's reserve
counted as used) in the same 500 um window, x 1310 to 1810 um and y 1050 to
1550 um, with the weight SRAMs at the top left and top right. Blue is 50%,
green 70%, yellow 80%, orange 90% and dark red 100% or more. The rerun gives
the route logs' tightest areas (103% for release 1.1, 97% for 1.2). In
release 1.1, 628 of the window's 5,041 gcells are at 90% or more, along the
SRAMs' lower edges and in the channel between them. In release 1.2, 124 are,
mostly in narrow vertical stripes.

.. image:: congestion_r11.png
   :width: 400

.. image:: congestion_r12.png
   :width: 400

4. SRAM clock leads
===================

The leads are the clock report's (``make clock-report``, global-route
parasitics): the mean clock of each port's pin registers less the arrival at
its clock pin. Before and after the trim are the route and trim stage
databases, and final is the release layout. Release 1.1's are from its own
clock report.

The table gives each SRAM clock pin's lead in ns at the slow and the fast
corner.

================  ========  ======  =====  =====  ========  ======  =====  =====
SRAM pin          1.1 slow  before  after  final  1.1 fast  before  after  final
================  ========  ======  =====  =====  ========  ======  =====  =====
u_model4/A_CLK    0.802     0.759   0.941  0.941  0.382     0.290   0.374  0.374
u_model4/B_CLK    0.796     0.766   0.948  0.949  0.381     0.292   0.376  0.377
u_fifo_in/A_CLK   0.735     0.974   0.974  0.974  0.333     0.446   0.446  0.446
u_fifo_in/B_CLK   0.915     0.805   0.805  0.805  0.369     0.339   0.339  0.339
u_fifo_out/A_CLK  0.763     0.962   0.962  0.960  0.386     0.441   0.441  0.441
u_fifo_out/B_CLK  0.774     0.829   0.829  0.829  0.362     0.384   0.384  0.384
u_model0/A_CLK    0.750     0.901   0.901  0.900  0.344     0.433   0.433  0.433
u_model0/B_CLK    0.751     0.898   0.898  0.898  0.344     0.432   0.432  0.432
u_model1/A_CLK    0.681     0.945   0.945  0.947  0.334     0.449   0.449  0.450
u_model1/B_CLK    0.676     0.947   0.947  0.949  0.332     0.451   0.451  0.452
u_model2/A_CLK    0.724     0.933   0.933  0.932  0.369     0.462   0.462  0.462
u_model2/B_CLK    0.723     0.931   0.931  0.930  0.368     0.462   0.462  0.462
u_model3/A_CLK    0.908     0.906   0.906  0.906  0.297     0.336   0.336  0.336
u_model3/B_CLK    0.893     0.920   0.920  0.920  0.292     0.345   0.345  0.345
u_weight0/A_CLK   0.838     0.922   0.922  0.922  0.301     0.369   0.369  0.369
u_weight0/B_CLK   0.835     0.925   0.925  0.925  0.303     0.371   0.371  0.371
u_weight1/A_CLK   0.826     0.964   0.964  0.962  0.428     0.467   0.467  0.466
u_weight1/B_CLK   0.817     0.963   0.963  0.961  0.423     0.469   0.469  0.468
================  ========  ======  =====  =====  ========  ======  =====  =====

The tree stage reached 0.80 to 0.94 ns, and routing moved the leads by -0.07
to +0.04 ns. The trim stage moved one branch, ``u_model4``, whose 0.76 ns it
brought to 0.94 ns by making its 51 leaf cells ``sg13g2_dlygate4sd3_1`` and
putting a ``sg13g2_buf_1`` ahead of its last buffer. It left ``u_fifo_in``'s
``clk_core`` branch at 0.81 ns, since the next leaf cell would have
overshot. Every lead is within 0.6 to 1.0 ns at the slow corner. At the fast
corner the leads are 0.34 to 0.47 ns, against 0.29 to 0.45 ns in release 1.1.

Branch power. In release 1.1 the SRAM clock branches drew 5.432 mW, 4.0 mW of
it in 651 ``sg13g2_buf_4`` leaf buffers that the tree stage stacked one a try
on each leaf of the pin registers, with 167 delay cells behind them. Release
1.2 puts one delay cell on each leaf, sized for the whole shortfall and
resized on a later try. That gives the same lead (0.80 to 0.97 ns against
0.68 to 0.92 ns) from 490 cells (454 leaf cells, 21 ``sg13g2_buf_16`` stages,
11 last buffers, the root and tap buffers and one trim cell), which draw 3.285 mW. The fewer,
slower cells are therefore used.

5. Hold
=======

Hold is repaired on placement and global-route parasitics with a margin of
0.15 ns in the tree, route and routed repair stages, and then by the round on
extracted parasitics (section 2). ``scripts/hold_buffers.py`` counts the hold
buffers by the pin that each chain of them protects, from the final DEFs:

==============  ===========  ===========
Place           Release 1.1  Release 1.2
==============  ===========  ===========
SRAM input            1,927        1,219
scan input              157          431
flop data               131          257
other                    24           46
total                 2,239        1,953
==============  ===========  ===========

The longer lead took 708 buffers off the SRAM inputs. The larger margin added
400 on scan inputs and flop data, most of them on the shift paths into the
pin registers of the SRAMs, whose leaves the lead delays, and on the paths
between those registers and the others of their unit.

6. Hold buffers, a missed target
================================

Three different attempts were made to bring the hold buffers under 1,500
while every hold slack stays at +0.100 ns or more at sign-off:

1. A longer lead (t3): the lead rose from 0.68-0.92 ns to 0.82-0.91 ns and
   hold repair kept release 1.0's margins. SRAM-input buffers fell from 1,927
   to 932 and the total to 1,221, but the global-route margin of 0.1 ns left
   endpoints near +0.07 ns on extracted parasitics, as in release 1.1.
2. A repair of the whole design on extracted parasitics after a cheaper
   global-route repair (t5): it added 1,962 to 3,779 cells, far more than the
   endpoints under the margin (section 2).
3. A 50 ps larger margin on global routes with a targeted round on extracted
   parasitics (t7, the release layout): 1,953 buffers, hold +0.111 ns.

The cause is the SRAMs' input hold at the fast corner (0.37 ns) against a
lead that the window of section 15 holds under 1.0 ns at the slow corner,
which is 0.34 to 0.47 ns at the fast one. With the 5% derates and 50 ps of
uncertainty an SRAM input clears about +0.05 ns without a buffer, so most
SRAM inputs need one to reach +0.1 ns. The 1,219 buffers at SRAM inputs are
63% of the total. The best figure is t7's 1,953, and the target stands in
``signoff/pending``.

7. Release 1.1 against release 1.2
==================================

Wire by class is ``scripts/wire_classes.py wires`` on the two final DEFs (the
classes as in the wire and power record, section 2), in um:

=========================  ============  ============
Class                               1.1           1.2
=========================  ============  ============
clock tree                      160,245       156,625
scan chain                      111,092       114,462
SRAM pins                       177,001       154,302
spare and tie                    62,532        20,061
pads                             43,427        42,726
signal                        2,374,680     2,033,085
clock tree, SRAM branches        68,071        62,391
scan chain, enable tree          95,958        99,730
pads, special wiring              4,270         4,270
nets with hold buffers          159,271       118,389
nets with antenna diodes         76,351        43,332
nets with repair buffers      1,385,427     1,389,150
total                         2,928,977     2,521,261
router total                  2,924,707     2,516,991
=========================  ============  ============

Signal wire fell by 342 mm, most of it in ``u_bank`` (-164 mm) and ``u_mbist``
(-100 mm), the units that had grown most when the placer stopped keeping its
buffers. Spare and tie wire fell by 42 mm, since fewer tie cells drive the
reset pins of flops without a reset (596 tie cells against 1,053).

Power by the power check's own groups, from the two runs' figures, in mW:

=============  =======  =======  ======
Group (mW)     1.1      1.2      Change
=============  =======  =======  ======
clock          13.000   10.900   -2.100
sequential     30.765   30.035   -0.730
combinational  8.865    7.886    -0.979
macro          69.050   69.039   -0.012
pad            3.735    3.736    +0.001
internal       105.750  105.400  -0.350
switching      19.532   16.063   -3.469
leakage        0.134    0.133    -0.000
total          125.416  121.596  -3.820
=============  =======  =======  ======

The clock group fell by 2.10 mW and switching power by 3.47 mW.

Power by cell class is ``scripts/wire_classes.py power`` on the final DEFs and
the power checks' ``instances.tsv``, in mW:

=========================  ============  ============
Class                               1.1           1.2
=========================  ============  ============
clock tree                       13.000        10.900
flops                            30.309        29.597
lockup latches                    0.019         0.019
logic                             6.796         5.737
repair buffers                    1.713         1.700
hold buffers                      0.234         0.328
scan-enable tree                  0.000         0.000
tie cells                         0.000         0.000
spare cells                       0.437         0.419
antenna diodes                    0.000         0.000
SRAMs                            69.050        69.039
placeholder                       0.000         0.000
pads                              3.735         3.736
fill and decap                    0.121         0.121
clock tree, SRAM branches         5.432         3.285
total                           125.416       121.596
=========================  ============  ============

The SRAM clock branches account for 2.15 mW of the 3.82 mW saved. The logic
draws 1.06 mW and the flops 0.71 mW less on shorter wires, the register clock
tree (the clock tree
class less its SRAM branches) 0.05 mW more, and the hold buffers 0.09 mW
more. The SRAMs and pads are unchanged.

Setup and hold by mode and corner, and the static drop on each rail at the
workload's power, come from the two runs' slack and ir checks
(``scripts/signoff_compare.py``):

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup 1.1  Setup 1.2  Hold 1.1  Hold 1.2
=====  ======  =========  =========  ========  ========
func   slow    +1.462     +1.760     +0.087    +0.181  
func   typ     +3.824     +3.654     +0.088    +0.156  
func   fast    +4.115     +4.001     +0.074    +0.111  
shift  slow    +4.151     +4.965     +0.317    +0.332  
shift  typ     +6.366     +6.778     +0.176    +0.219  
shift  fast    +7.659     +7.807     +0.078    +0.111  
bist   slow    +1.462     +1.760     +0.087    +0.181  
bist   typ     +3.824     +3.654     +0.088    +0.156  
bist   fast    +4.115     +4.001     +0.074    +0.111  
=====  ======  =========  =========  ========  ========

The static drop at the workload's power, per rail:

====  ======  ======
Rail  1.1     1.2   
====  ======  ======
VDD   0.996%  0.836%
VSS   0.989%  0.961%
====  ======  ======

Cells by class is ``scripts/cell_classes.py`` on the final DEFs:

================  ============  ============
Class                      1.1           1.2
================  ============  ============
logic                   16,927        16,528
flops                    5,792         5,794
clock tree               1,903         1,459
hold buffers             2,239         1,953
repair buffers           3,079         4,755
tie cells                1,053           596
antenna diodes             326           231
spare cells                636           618
lockup latches              17            18
scan-enable tree         1,014           970
total                   32,986        32,922
================  ============  ============

The placer's kept buffers add 1,676 repair buffers, and the leaner leaf delay
cells and the longer lead take 444 clock cells and 286 hold buffers off. Logic
fell by 399 cells and tie cells by 457.

The 20 worst setup and hold endpoints of each mode, with their class, are in
``release_1p2_endpoints.rst`` for both releases. In release 1.2 the coder's
range update holds 14 of the 20 worst setup endpoints of the functional mode
(+1.761 ns) and the mixer loop the other six, where in release 1.1 the mixer
loop held 19 (+1.462 ns). The worst hold endpoints of the functional mode
are registers feeding SRAM pin registers and SRAM inputs at the fast corner
(+0.111 ns and up), and of the shift mode the scan inputs of SRAM pin
registers.

8. Crossings in the shift mode
==============================

Release 1.1 needed two crossing entries of scheme ``other`` for the shift
mode, because its two new flops kept loading functional data while the chains
shift (release 1.1 record, section 5.1). In release 1.2 the two flops are scan
flops, and the crossing check of the recorded run lists no crossing in shift
(``crossings/crossings.tsv`` holds 162 rows in func, 162 in bist and none in
shift), so ``signoff/aubisque_r12.toml`` has neither entry. It keeps one
entry, of scheme ``qualified``, for ``u_core.u_apb.snapshot_clamp_seen``, the
snapshot's clamp-seen bit, which the check listed as unlisted from clk_core
to pclk in t4 and which the common entry for ``u_core.u_apb.snapshot`` does
not cover.

9. Sign-off
===========

``signoff run signoff/aubisque_r12.toml --record`` ran on the release layout
(sources of ``81d74bc``) and gave **SIGNOFF FAIL**: 30 checks passed, and the
clocks check failed on clock slew at the typical corner::

    FAIL  clocks       24 of 27 items passed, 1564 s
            fail slew/func/typ_1p20V_25C: 158.51 ps (at most 150), u_core.g_model4.u_model4.a_bm_q[6]$_DFF_P_/CLK; 208 of 5906 pins over
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... wire_length_um=2.517e+06 power_mw=121.6 ... setup_slack_ns=1.7605 hold_slack_ns=0.11133 ...
    SIGNOFF FAIL aubisque-r12 (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, levels, record

The four goals of release 1.2 passed. The figures went to ``runs/signoff.csv``.
The slew miss comes from the leaf delay cells of section 4: a
``sg13g2_dlygate4sd*_1`` or ``sg13g2_buf_1`` now drives the clock pins of up
to eight pin registers on its own, where release 1.1 had a ``sg13g2_buf_4``
there, and the worst pin is behind ``u_model4``'s leaf cells, which the trim
stage made ``sg13g2_dlygate4sd3_1``. The flow's own clock slew target (0.15
ns, ``cts_sink_slew``) is given to the tree builder only and is not checked
on the cells that the branch stages add afterwards. A timing run on the recorded run's
typical-corner parasitics (a probe script, not committed) gave the slew at
each clock pin behind a leaf cell, by the cell's master:

========================  ======  ==========  ==============
Leaf cell                 Pins    Worst (ps)  Over 150 ps
========================  ======  ==========  ==============
``sg13g2_dlygate4sd1_1``     954       156.9              32
``sg13g2_dlygate4sd2_1``     290       157.8              24
``sg13g2_dlygate4sd3_1``     629       159.3             112
``sg13g2_buf_1``             522       156.7              40
========================  ======  ==========  ==============

The 208 pins are those that sign-off counts, and every cell type misses on
its most loaded leaves, so the cause is the cells' single output stage rather
than one delay value. The fix, not yet made, is a leaf buffer behind each
delay cell (or no more pins on one delay cell than it can drive within the
slew), with the slew at every register clock pin checked in the tree and trim
stages, and then a new layout, record and release. A first recorded run on the same layout was killed by
the kernel's out-of-memory handler after its power check, while four other
sign-off runs and the kit's extra DRC rules shared the machine (the clean
build below); it left no verdict and was started again alone.

The release run (``--release``) was not started, since the recorded run did
not pass.

``make r12-views`` built the 16 hand-off views of release 1.2 and read each
back (24 read-backs, PASS). The simulation netlist ran ``+test=apb
+seed=9`` of the patched bench to BENCH PASS in 8 s, and the LVS netlist
matched sign-off's database connection for connection (189,684 instances and
496,530 connections on both sides)::

    lvs_database     python     pass                   12 s  errors 0, warnings 0
        189684 instances, 496530 connections in build/r12/views/aubisque_lvs.v
        189684 instances, 496530 connections in build/signoff/aubisque-r12/decks/database.tsv
        connections only in the view 0, only in the database 0

``make r12-own-checks`` passed on the release layout: scan shift on the final
netlist (5,794 scan flops and 9 lockup latches in 8 chains, 103 spare flops
outside them), reset from X on the patched RTL and the final netlist (CONFIG
reads 0x15), spares, decap, layers, the clock report at both corners, the
keep-out on the routed DEF, the floorplan check and the layout targets, with
the hold buffer target open. ``make r12-ci`` passed as part of ``make ci``
(section 10).

``make r12-antenna-strict`` ran the strict antenna deck on the release 1.2 GDS
in 3,072 s: 0 markers over a ratio of 220 and 0 between 200 and 220 (ANTENNA
PASS).

10. Not done or open
====================

- The kit's extra DRC rules did not run on the release 1.2 GDS. The run was
  started beside the other sign-off runs and stopped with them when the
  machine ran out of memory, and there was no time left for an hour and a
  half of it alone.
- ``make signoff`` from a clean checkout of ``81d74bc`` with an emptied build
  folder built the three layouts and GDS files in 33 minutes (20:06 to 20:39)
  and gave the final DEFs above. Its three sign-off runs, side by side with
  the recorded run and the extra DRC rules on the same machine, were killed by
  the out-of-memory handler (two of them) and then stopped, so the target has
  not yet run to its end and its whole wall time is not measured.
- ``make ci`` on a clean clone with an empty ``HOME`` passed in 23 minutes 7
  seconds, but beside the recorded sign-off run rather than on an idle
  machine, so the 20-minute aim is not shown.
- Release 1.2 is not signed off: the recorded run failed on clock slew at
  register clock pins behind the leaf delay cells (section 9), and the release
  run was not made.
- The hold buffer target is missed (section 6).
- A clamp taken between the release of ``presetn`` and the first snapshot is
  placed by no case, and stays so with the testbench locked.
- The trim stage changes leads in steps of the delay cells it has; it left
  the ``u_fifo_in`` ``clk_core`` branch at 0.81 ns against its aim of 0.9 ns
  (in the window).
