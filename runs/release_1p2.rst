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
sources of commit ``a6d3b35`` (t15 in section 2) is the release layout. Its
final DEF has md5 ``0b126576`` at 8 threads, and a clean build in a fresh
clone with an emptied build folder gave the same file, and release 1.0's
``a1f82fad`` and release 1.1's ``222ec1d9``, as before this work (section
10). The first release 1.2 layout, t7, failed its recorded sign-off on clock
slew at register clock pins behind the leaf delay cells. On the release
layout the recorded run gave SIGNOFF PASS with 31 checks, and the release run
``--release`` then gave SIGNOFF PASS with 32 checks, the record compared (section 9).

The table gives each target of release 1.2 against release 1.1, with the run
that measured it. "Sign-off" is ``signoff run signoff/aubisque_r12.toml
--record`` on the release layout (section 9), and "targets" is ``make
layout-targets`` (``scripts/layout_targets.py``) on the same layout.

=============================================  =====================  =====================  ===========
Figure                                         Release 1.1            Release 1.2            Run
=============================================  =====================  =====================  ===========
Final global-route overflow                    283 tracks, 243 edges  1 track, 1 edge        targets
Tightest area of the final global route        104%                   94%                    targets
Routed wire (``wire_length_um``)               2,924,710 um           2,512,918 um           sign-off
Power on the workload (``power_mw``)           125.42 mW              122.6 mW               sign-off
Worst hold, every mode and corner              +0.074 ns              +0.103 ns              sign-off
Worst setup, every mode and corner             +1.462 ns              +1.498 ns              sign-off
Hold buffers                                   2,239                  2,056 (missed)         targets
Standard cells without fill and decap          32,986                 33,347                 targets
Flops outside the scan chains                  2                      0                      targets
Chain lengths                                  721 to 732             722 to 732             targets
Spare clusters with every cell unused          103 of 106             103 of 103             targets
Farthest flop from a wholly unused cluster     191.7 um               130.6 um               targets
=============================================  =====================  =====================  ===========

The macro placement, the power grid and the clock structure of the
specification's section 15 are kept: the branches, their taps and the trees
are built as before, and release 1.2 changes only the cells that make up a
short lead on the pin registers' leaves and sets the leads again after
routing. Since the leaf cells change how section 15's leads are made, the
changed text was reviewed once the split leaves were built (design review,
section 4): seven findings, six closed on the release layout and one open
(the trim stage's measure of the lead, section 4).

The spare clusters are planned from the placed flops as in release 1.0, which
gives 103 clusters on this placement against 106 on release 1.0's. The hold
buffer target of 1,500 is missed after five different attempts (section 6)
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
t8      a ``sg13g2_buf_2`` behind every leaf delay cell      t7's clock slew miss at sign-off (section 9)
t9      leaves of pin registers alone: delay cell ahead of   t8 added 454 buffers and 451 hold buffers
        the tree's leaf buffer; shared leaves: buffer
        behind the delay cell above five pins
t10     no leaf buffers; a leaf of more than five pins       t9's hold buffers; five pins measured at most
        split between two delay cells                        134 ps (section 4)
t11     tree stage aims the lead at 0.9 ns, as the trim      t10's tree-stage leads at 0.74 to 0.88 ns, and
                                                             its hold repair at those leads
t12     a share of a branch's leaves takes the next delay    t11's branches left up to 0.14 ns short by the
        cell at the tree stage                               0.07 to 0.33 ns steps between delay cells
t13     the same shares in the trim stage                    t12's ``u_model4`` lead left at 0.75 ns
t14     t9's delay cell ahead of the tree's leaf buffer,     t13's cells (33,645), 145 over the target
        with t13's settings
p1-p3   setup repair margin 1.3 ns (p1), leaves split        cells: which of the repair and split cells
        above six pins (p2), both (p3), to the ECO stage     can go
q1-q3   tree-stage hold margin 0.05 ns with setup margin     hold repair before routing, at leads that
        1.3 (q1) or 1.4 (q2), and 0.0 with 1.3 (q3)          routing and the trim then move
t15     q3's settings: setup margin 1.3 ns, tree-stage       release layout
        hold margin 0, with t13's leaves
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
t7      3         97%       2,516,990     +1.752    +0.150    1,953         32,922  sign-off: clock slew
                                                                                    158.5 ps at typ
t8      1         94%       n/r           +1.654    +0.101    2,404         33,867  slew 87 ps; cells over
t9      n/r       n/r       n/r           n/r       n/r       2,802 (ECO)   n/r     hold buffers up
t10     0         97%       n/r           n/r       n/r       2,485         33,901  slew 130 ps; cells over
t11     3         99%       n/r           n/r       n/r       2,286         33,817  cells over
t12     1*        96%*      n/r           n/r       n/r       2,087         33,613  cells over
t13     1*        96%*      n/r           n/r       n/r       2,118         33,645  slew 134 ps; cells over
t14     n/r       n/r       n/r           n/r       n/r       2,548 (ECO)   33,994  hold buffers up
                                                                            (ECO)
p1      2         93%       n/r           +1.500    +0.150    2,218 (ECO)   33,493  at the ECO stage
p2      1         98%       n/r           +1.623    +0.150    2,195 (ECO)   33,711  at the ECO stage
p3      3         97%       n/r           +1.786    +0.150    2,138 (ECO)   33,536  at the ECO stage
q1      1         93%       n/r           +1.504    +0.150    1,985 (ECO)   33,273  at the ECO stage
q2      1         95%       n/r           +1.467    +0.150    1,870 (ECO)   33,432  at the ECO stage
q3      1         94%       n/r           +1.500    +0.150    1,916 (ECO)   33,207  at the ECO stage
t15     1         94%       see s. 9      +1.498    +0.150    2,056         33,347  release layout;
                                                                                    slew 136.5 ps
======  ========  ========  ============  ========  ========  ============  ======  ==========================

Runs t8 to t15 were built in the working build folder from the scripts of
commits after ``05b3561`` up to ``a6d3b35``, each in 5 to 7 minutes at 8
threads; p1 to p3 and q1 to q3 ran side by side at 4 threads each, in
folders of their own, up to the ECO stage (6_eco), so their hold buffers and
cells lack the extracted round's few. "n/r" marks a figure that was not read
before the folder was reused; t9's and t14's scripts were dropped, so their
overflow cannot be read again. The figures marked * are from t13's settings
rebuilt to the route stage at 4 threads in a folder of their own (t12 and t13
differ only after routing). The slew is the worst clock slew at a register
clock pin at the typical corner on the parasitics that sign-off extracted
for the hold round, as the hold stage reports it (section 4). The setup and
hold of t8 are the trim stage's, on global routes.

What each run showed:

- t8 fixed the slew (87 ps), but the buffer behind each of the 454 leaf cells
  added its own 0.1 ns to the leaf, the tree stage's leads came out lower,
  and hold repair added 451 buffers at SRAM inputs: 2,404 hold buffers and
  33,867 cells, over the cell target.
- t9 gave the 190 leaves that hold pin registers only a delay cell ahead of
  the tree's own leaf buffer, which keeps driving the leaf, and a buffer only
  where a delay cell would drive more than five pins. The tree stage's leads
  fell to 0.76 to 0.88 ns against its aim of 0.85 ns, and its hold repair put
  2,802 hold buffers in by the ECO stage.
- t10 put no buffer on a leaf: a leaf of more than five pins gets two delay
  cells, each driving half of it, and all of a branch's leaf cells are of one
  kind, as in t7. The slew came to 130 ps, but the tree stage's leads were
  0.74 to 0.88 ns, and 2,485 hold buffers followed.
- t11 aimed the tree stage at 0.9 ns, the trim stage's aim, since the tree
  stage's own hold repair sees the tree stage's lead. The nearest delay cell
  still left three branches at 0.76 to 0.80 ns: 2,286 hold buffers.
- t12 and t13 let a share of a branch's leaves take the next delay cell, in
  proportion to the miss, first in the tree stage and then in the trim stage.
  Every tree-stage lead came within 0.854 to 0.913 ns, and hold buffers fell
  to 2,087 and 2,118, with cells at 33,613 and 33,645.
- t14 repeated t9's delay cell ahead of the tree's leaf buffer on t13's
  settings: 2,548 hold buffers at the ECO stage, so the idea was dropped. Its
  cause was not found.
- p1 to p3: a setup repair margin of 1.3 ns, the target, in place of 1.4 ns
  (release 1.0's slack), took 120 to 160 repair buffers off and left +1.50
  ns on global routes; splitting leaves only above six pins saved 70 clock
  cells but left the cells near the target.
- q1 to q3: with the tree stage's hold margin cut to 0.05 or 0 ns, the route
  stage repairs on global routes most of what the tree stage repaired on
  placement parasitics, and the ECO stage's counts fell by 230 to 300 hold
  buffers against the same settings with the full margin. q3 had the fewest
  cells.
- t15 is q3's settings in the release flow, with the extracted round, which
  delayed 140 endpoints, 138 of them SRAM inputs (77 ``sg13g2_buf_1``, 62 ``sg13g2_dlygate4sd1_1``,
  one ``sg13g2_dlygate4sd2_1``) from as low as -0.011 ns to +0.105 ns or
  more.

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
tracks on 2 edges, and the wire fell by another 1.3%. The release layout
(t15), with the same placement settings and the split leaf cells, ends its
final global route with 1 track of overflow on 1 edge and its tightest area
at (1569.6, 1310.4) um at 94%.

The pictures are drawn by ``make congestion-pictures``
(``scripts/congestion_picture.tcl``), which routes each release's clock-tree
database again with the flow's layer adjustments and draws the fill of every
gcell (usage over capacity on Metal2 to Metal5, the adjustment's reserve
counted as used) in the same 500 um window, x 1310 to 1810 um and y 1050 to
1550 um, with the weight SRAMs at the top left and top right. Blue is 50%,
green 70%, yellow 80%, orange 90% and dark red 100% or more. The rerun gives
the route logs' tightest areas (103% for release 1.1, 94% for 1.2, both at
the tree stage). In release 1.1, 628 of the window's 5,041 gcells are at 90%
or more, along the SRAMs' lower edges and in the channel between them. In
release 1.2 (t15), 116 are, mostly in narrow vertical stripes.

.. image:: congestion_r11.png
   :width: 400

.. image:: congestion_r12.png
   :width: 400

4. SRAM clock leads and clock slew
==================================

The leads are the clock report's (``make clock-report``, global-route
parasitics): the mean clock of each port's pin registers less the arrival at
its clock pin. Before and after the trim are the route and trim stage
databases of t15, and final is the release layout. Release 1.1's are from its
own clock report.

The table gives each SRAM clock pin's lead in ns at the slow and the fast
corner.

================  ========  ======  =====  =====  ========  ======  =====  =====
SRAM pin          1.1 slow  before  after  final  1.1 fast  before  after  final
================  ========  ======  =====  =====  ========  ======  =====  =====
u_model4/A_CLK    0.802     0.804   0.955  0.956  0.382     0.330   0.397  0.397
u_model4/B_CLK    0.796     0.792   0.941  0.942  0.381     0.324   0.390  0.390
u_fifo_in/A_CLK   0.735     0.912   0.788  0.789  0.333     0.413   0.354  0.355
u_fifo_in/B_CLK   0.915     0.950   0.954  0.956  0.369     0.417   0.420  0.420
u_fifo_out/A_CLK  0.763     0.949   0.949  0.950  0.386     0.453   0.452  0.453
u_fifo_out/B_CLK  0.774     0.964   0.860  0.860  0.362     0.438   0.397  0.397
u_model0/A_CLK    0.750     0.996   0.996  0.997  0.344     0.486   0.486  0.487
u_model0/B_CLK    0.751     0.993   0.993  0.995  0.344     0.486   0.486  0.486
u_model1/A_CLK    0.681     0.968   0.968  0.970  0.334     0.468   0.468  0.469
u_model1/B_CLK    0.676     0.966   0.966  0.968  0.332     0.468   0.468  0.469
u_model2/A_CLK    0.724     0.955   0.955  0.957  0.369     0.486   0.486  0.487
u_model2/B_CLK    0.723     0.954   0.954  0.956  0.368     0.486   0.486  0.487
u_model3/A_CLK    0.908     0.981   0.980  0.981  0.297     0.380   0.380  0.381
u_model3/B_CLK    0.893     0.985   0.984  0.985  0.292     0.385   0.385  0.386
u_weight0/A_CLK   0.838     0.944   0.944  0.944  0.301     0.408   0.407  0.407
u_weight0/B_CLK   0.835     0.943   0.942  0.942  0.303     0.407   0.407  0.407
u_weight1/A_CLK   0.826     1.005   0.895  0.896  0.428     0.486   0.439  0.440
u_weight1/B_CLK   0.817     0.999   0.894  0.891  0.423     0.485   0.438  0.439
================  ========  ======  =====  =====  ========  ======  =====  =====

The tree stage aimed every branch at 0.9 ns and reached 0.85 to 0.91 ns on
its own placement parasitics, with a share of the leaves of four branches
on the next delay cell (section 2, t12). The trim stage then moved four
branches: ``u_model4`` up by putting 33 of its 78 leaf cells on
``sg13g2_dlygate4sd3_1``, and the ``clk_if`` branches of both FIFOs and the
``u_weight1`` branch down by a ``sg13g2_buf_1`` ahead of the last buffer.
``u_weight1`` had routed to 1.005 ns, over the window. Every final lead is
within 0.6 to 1.0 ns at the slow corner (0.789 to 0.997 ns), and the leads
are 0.355 to 0.487 ns at the fast corner, against 0.29 to 0.43 ns in release
1.1.

The trim stage's own measure of the lead, on the incremental global routes
before detailed routing, reads up to 0.05 ns less than the clock report on
the saved database (``u_model0``: 0.949 ns in the trim log, 0.996 ns in the
report), so that the highest lead, 0.997 ns, ends 3 ps under the window's
top although the trim aims at 0.9 ns. The clock report takes each arrival
late, with the 5% derate, and the trim takes it midway between early and
late, so the derate on the pin registers' longer insertion (about 2.3 ns
against 1.3 ns at the SRAM pin) adds about 0.05 ns to the report's lead. The
trim stage does not yet use the report's measure (design review, G4).

Clock slew. The recorded run of t7 failed the clock slew limit (158.5 ps at
the typical corner, section 9) on clock pins that one leaf delay cell drove
alone. A timing run of t7's twin (the layout with its settings, rebuilt as a
probe) on extracted typical-corner parasitics gave the worst slew behind
each of its 454 leaf cells, by the cell's pin count:

====  =======  ==========  =============
Pins  Leaves   Worst (ps)  Over 150 ps
====  =======  ==========  =============
1-3   129       93.2       0
4     27       100.3       0
5     34       133.6       0
6     65       139.1       0
7     83       145.2       0
8     116      159.3       26 leaves
====  =======  ==========  =============

Every cell type (``sg13g2_buf_1`` and the three ``sg13g2_dlygate4sd*_1``)
missed on its eight-pin leaves only. Release 1.2 now splits a leaf of more
than five pins between two delay cells of the branch's kind, each driving
half of it (``sram_leaf_pins`` in ``flow/r12.tcl``), which keeps the margin of
five pins (134 ps) and adds 264 cells (718 leaf cells where t7 had 454;
``u_model3``'s branch also has a second layer of 78 ``sg13g2_buf_1``). The tree, trim and hold stages report
the worst clock slew at a register clock pin at the typical corner
(``report_clock_slews`` in ``flow/timing.tcl``); on the extracted parasitics
of the release layout's ECO stage it is 136.5 ps, at
``u_core.u_fifo_in.a_bm_q[29]``. The sign-off figure is in section 9.

Branch power. In release 1.1 the SRAM clock branches drew 5.432 mW, 4.0 mW of
it in 651 ``sg13g2_buf_4`` leaf buffers that the tree stage stacked one a try
on each leaf of the pin registers, with 167 delay cells behind them. Release
1.2 puts one delay cell on each leaf, or on each part of a split leaf, sized
for the whole shortfall and resized on a later try. In t7, with 454 leaf
cells and 490 branch cells in all, the branches drew 3.285 mW. The release
layout has 834 branch cells (718 leaf cells, 78 second-layer cells on
``u_model3``'s leaves, 23 ``sg13g2_buf_16`` stages, 11 last buffers, the root
and tap buffers and three trim cells), which draw 4.191 mW (power check's
``instances.tsv``, ``scripts/wire_classes.py power``). The fewer, slower cells
are used, and the split that the slew needs costs 0.9 mW against t7's
branches.

5. Hold
=======

Hold is repaired on placement parasitics with no margin at the tree stage,
then on global routes with a margin of 0.15 ns in the route and routed repair
stages, and last by the round on extracted parasitics (section 2).
``scripts/hold_buffers.py`` counts the hold buffers by the pin that each
chain of them protects, from the final DEFs:

==============  ===========  ===========
Place           Release 1.1  Release 1.2
==============  ===========  ===========
SRAM input            1,927        1,332
scan input              157          435
flop data               131          260
other                    24           29
total                 2,239        2,056
==============  ===========  ===========

The longer lead took 595 buffers off the SRAM inputs. The larger margin added
400 on scan inputs and flop data, most of them on the shift paths into the
pin registers of the SRAMs, whose leaves the lead delays, and on the paths
between those registers and the others of their unit.

6. Hold buffers, a missed target
================================

Five different attempts were made to bring the hold buffers under 1,500
while every hold slack stays at +0.100 ns or more at sign-off:

1. A longer lead (t3): the lead rose from 0.68-0.92 ns to 0.82-0.91 ns and
   hold repair kept release 1.0's margins. SRAM-input buffers fell from 1,927
   to 932 and the total to 1,221, but the global-route margin of 0.1 ns left
   endpoints near +0.07 ns on extracted parasitics, as in release 1.1.
2. A repair of the whole design on extracted parasitics after a cheaper
   global-route repair (t5): it added 1,962 to 3,779 cells, far more than the
   endpoints under the margin (section 2).
3. A 50 ps larger margin on global routes with a targeted round on extracted
   parasitics (t7): 1,953 buffers, hold +0.111 ns, but that layout's leaf
   cells broke the clock slew limit.
4. The tree stage aimed at the trimmed lead, with leaf shares for finer steps
   (t11 to t13): 2,087 to 2,286 buffers with the split leaves of section 4.
5. Hold repair left to the global routes, the tree stage repairing only what
   misses (t15, the release layout): 2,056 buffers.

The cause is the SRAMs' input hold at the fast corner (0.37 ns) against a
lead that the window of section 15 holds under 1.0 ns at the slow corner,
which is 0.36 to 0.49 ns at the fast one. With the 5% derates and 50 ps of
uncertainty an SRAM input clears about +0.05 ns without a buffer, so most
SRAM inputs need one to reach +0.1 ns, and the count moves by hundreds with
a few tens of picoseconds of tree-stage lead (section 2). The 1,332 buffers
at SRAM inputs are 65% of the total. The fewest of any routed run were t7's
1,950 to 1,953, on a layout that failed the slew limit; the release layout
has 2,056, and the target stands in ``signoff/pending``.

7. Release 1.1 against release 1.2
==================================

Wire by class is ``scripts/wire_classes.py wires`` on the two final DEFs (the
classes as in the wire and power record, section 2), in um:

=========================  ============  ============
Class                               1.1           1.2
=========================  ============  ============
clock tree                      160,245       160,047
scan chain                      111,092       106,877
SRAM pins                       177,001       155,078
spare and tie                    62,532        19,988
pads                             43,427        42,374
signal                        2,374,680     2,032,825
clock tree, SRAM branches        68,071        65,951
scan chain, enable tree          95,958        91,551
pads, special wiring              4,270         4,270
nets with hold buffers          159,271       127,154
nets with antenna diodes         76,351        43,921
nets with repair buffers      1,385,427     1,387,835
total                         2,928,977     2,517,188
router total                  2,924,707     2,512,918
=========================  ============  ============

Signal wire fell by 342 mm, most of it in ``u_bank`` (-164 mm) and ``u_mbist``
(-92 mm), the units that had grown most when the placer stopped keeping its
buffers. Spare and tie wire fell by 42 mm, since fewer tie cells drive the
reset pins of flops without a reset (596 tie cells against 1,053).

Power by the power check's own groups, from the two runs' figures, in mW:

=============  =======  =======  ======
Group (mW)     1.1      1.2      Change
=============  =======  =======  ======
clock          13.000   11.946   -1.054
sequential     30.765   30.104   -0.661
combinational  8.865    7.775    -1.090
macro          69.050   69.040   -0.010
pad            3.735    3.736    +0.001
internal       105.750  106.286  +0.536
switching      19.532   16.180   -3.352
leakage        0.134    0.133    -0.001
total          125.416  122.600  -2.816
=============  =======  =======  ======

The clock group fell by 1.05 mW and switching power by 3.35 mW, while
internal power rose by 0.54 mW with the added leaf and hold cells.

Power by cell class is ``scripts/wire_classes.py power`` on the final DEFs and
the power checks' ``instances.tsv``, in mW:

=========================  ============  ============
Class                               1.1           1.2
=========================  ============  ============
clock tree                       13.000        11.946
flops                            30.309        29.665
lockup latches                    0.019         0.019
logic                             6.796         5.693
repair buffers                    1.713         1.654
hold buffers                      0.234         0.307
scan-enable tree                  0.000         0.000
tie cells                         0.000         0.000
spare cells                       0.437         0.419
antenna diodes                    0.000         0.000
SRAMs                            69.050        69.040
placeholder                       0.000         0.000
pads                              3.735         3.736
fill and decap                    0.121         0.121
clock tree, SRAM branches         5.432         4.191
total                           125.416       122.600
=========================  ============  ============

The SRAM clock branches account for 1.24 mW of the 2.82 mW saved. The logic
draws 1.10 mW and the flops 0.64 mW less on shorter wires, the register clock
tree (the clock tree class less its SRAM branches) 0.19 mW more, and the hold
buffers 0.07 mW more. The SRAMs and pads are unchanged.

Setup and hold by mode and corner, and the static drop on each rail at the
workload's power, come from the two runs' slack and ir checks
(``scripts/signoff_compare.py``):

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup 1.1  Setup 1.2  Hold 1.1  Hold 1.2
=====  ======  =========  =========  ========  ========
func   slow    +1.462     +1.498     +0.087    +0.138  
func   typ     +3.824     +3.593     +0.088    +0.126  
func   fast    +4.115     +3.970     +0.074    +0.103  
shift  slow    +3.205     +2.700     +0.317    +0.358  
shift  typ     +5.865     +5.775     +0.176    +0.229  
shift  fast    +7.113     +7.024     +0.078    +0.106  
bist   slow    +1.462     +1.498     +0.087    +0.138  
bist   typ     +3.824     +3.593     +0.088    +0.126  
bist   fast    +4.115     +3.970     +0.074    +0.103  
=====  ======  =========  =========  ========  ========

The shift rows first gave the register paths alone (+4.626 ns at the slow
corner in 1.2). They now take the worst of the register and the output
port paths, as the other rows do, and in the shift mode the output ports
are the worst (``out_data`` and ``prdata``, ``release_1p2_endpoints.rst``,
section 2).

The static drop at the workload's power, per rail:

====  ======  ======
Rail  1.1     1.2   
====  ======  ======
VDD   0.996%  0.869%
VSS   0.989%  0.968%
====  ======  ======

Cells by class is ``scripts/cell_classes.py`` on the final DEFs:

================  ============  ============
Class                      1.1           1.2
================  ============  ============
logic                   16,927        16,439
flops                    5,792         5,794
clock tree               1,903         1,803
hold buffers             2,239         2,056
repair buffers           3,079         4,791
tie cells                1,053           596
antenna diodes             326           236
spare cells                636           618
lockup latches              17            18
scan-enable tree         1,014           996
total                   32,986        33,347
================  ============  ============

The placer's kept buffers add 1,712 repair buffers. The split leaf delay
cells (section 4) and the longer lead leave 100 fewer clock cells and 183
fewer hold buffers than release 1.1. Logic fell by 488 cells and tie cells by
457.

The 20 worst setup and hold endpoints of each mode, with their class, are in
``release_1p2_endpoints.rst`` for both releases. In release 1.2 the mixer
loop holds 19 of the 20 worst setup endpoints of the functional mode (+1.498
ns) and the coder's range update the other, as in release 1.1 (+1.462 ns).
The worst hold endpoints of the functional mode are SRAM inputs at the fast
corner (+0.103 ns and up) and the ``pwdata[0]`` port paths (+0.114 and
+0.116 ns), and of the shift mode the data and scan inputs of ``u_model4``'s
pin registers (+0.106 ns and up).

8. Crossings in the shift mode
==============================

Release 1.1 needed two crossing entries of scheme ``other`` for the shift
mode, because its two new flops kept loading functional data while the chains
shift, which brought the mode under the check (release 1.1 record, section
5.1). In release 1.2 the two flops are scan flops, and the crossing check of
the recorded run skips the mode again, as it did for release 1.0::

    note: mode shift only shifts scan chains, and was not searched

so every register loads its scan input in shift, and ``crossings/crossings.tsv``
holds 162 rows in func, 162 in bist and none in shift. No shift crossing
remains, and ``signoff/aubisque_r12.toml`` has neither of release 1.1's two
shift entries. That the two flops are in the chains is checked by ``make
layout-targets`` (0 of 5,794 flops outside the chains) and shifted by the
scan shift simulation. The configuration keeps one entry, of scheme
``qualified``, for ``u_core.u_apb.snapshot_clamp_seen``, the snapshot's
clamp-seen bit, which the check listed as unlisted from clk_core to pclk in
t4 and which the common entry for ``u_core.u_apb.snapshot`` does not cover.

9. Sign-off
===========

9.1 The first layout, t7
------------------------

``signoff run signoff/aubisque_r12.toml --record`` ran on t7 (sources of
``81d74bc``) and gave **SIGNOFF FAIL**: 30 checks passed, and the clocks check
failed on clock slew at the typical corner::

    FAIL  clocks       24 of 27 items passed, 1564 s
            fail slew/func/typ_1p20V_25C: 158.51 ps (at most 150), u_core.g_model4.u_model4.a_bm_q[6]$_DFF_P_/CLK; 208 of 5906 pins over
    SIGNOFF FAIL aubisque-r12 (not signed off): 30 passed; failed: clocks; not applicable: rebuilt, levels, record

Its four goals passed (wire 2,516,991 um, 121.60 mW, hold +0.111 ns, setup
+1.761 ns). A ``sg13g2_dlygate4sd*_1`` or ``sg13g2_buf_1`` drove the clock pins
of up to eight pin registers on its own, where release 1.1 had a
``sg13g2_buf_4``, and the flow's clock slew target (``cts_sink_slew``) was
given to the tree builder only. A timing run on that run's typical-corner
parasitics gave the slew behind each kind of leaf cell:

========================  ======  ==========  ==============
Leaf cell                 Pins    Worst (ps)  Over 150 ps
========================  ======  ==========  ==============
``sg13g2_dlygate4sd1_1``     954       156.9              32
``sg13g2_dlygate4sd2_1``     290       157.8              24
``sg13g2_dlygate4sd3_1``     629       159.3             112
``sg13g2_buf_1``             522       156.7              40
========================  ======  ==========  ==============

Every cell type missed on its most loaded leaves, so the cause was the cells'
single output stage. Runs t8 to t15 (section 2) fixed it, and the tree, trim
and hold stages now report the slew at every register clock pin (section 4).

9.2 The release layout, t15
---------------------------

The first recorded run on t15 passed 30 checks and ended with an error in
its faults check. The three sign-off runs of a ``make signoff`` beside it had
brought the machine to 45 of its 47 GB, and the command that stopped them
matched processes by their command line, which also stopped the inner
sign-off run of this run's fault bench (exit 143). Its figures were those below. It was
started again alone, and ``signoff run signoff/aubisque_r12.toml --record``
gave SIGNOFF PASS, with the figures written to ``runs/signoff.csv`` (commit
``073f278``)::

    PASS  clocks       27 of 27 items passed, 867 s
    PASS  power        5 of 5 items passed, 937 s
    PASS  drc          3 of 3 items passed, 1620 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 754 s
    figures: ... wire_length_um=2.5129e+06 power_mw=122.6 ... setup_slack_ns=1.4984 hold_slack_ns=0.10346 ...
    SIGNOFF PASS aubisque-r12: 31 passed; not applicable: rebuilt, levels, record

``signoff run signoff/aubisque_r12.toml --release`` then ran on the same
layout and gave **SIGNOFF PASS**, the record compared::

    PASS  clocks       27 of 27 items passed, 1034 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aubisque-r12: 32 passed; not applicable: rebuilt, levels

Its clocks check gives the worst clock slew at a register clock pin as
135.86 ps at the typical corner (``u_core.u_fifo_in.a_bm_q[31]``), with 0 of
5,906 pins over 150 ps, against 158.51 ps and 208 pins on t7.

The kit's extra DRC rules ran once on the release GDS (``signoff run
signoff/aubisque_extra.toml -D layout=r12/layout --only drc``): 863 rules and
density, 0 markers, in 2,687 s.

``make r12-views`` built the 16 hand-off views of the release layout and read
each back (24 read-backs, PASS). The simulation netlist ran ``+test=apb
+seed=9`` of the patched bench to BENCH PASS in 10 s, and the LVS netlist
matched the release run's database connection for connection::

    lvs_database     python     pass                   10 s  errors 0, warnings 0
        189892 instances, 497730 connections in build/r12/views/aubisque_lvs.v
        189892 instances, 497730 connections in build/signoff/aubisque-r12/decks/database.tsv
        connections only in the view 0, only in the database 0

``make r12-antenna-strict`` ran the strict antenna deck on the release GDS in
2,051 s: 0 markers over a ratio of 220 and 0 between 200 and 220 (ANTENNA
PASS).

``make r12-own-checks`` passed on the release layout: scan shift on the final
netlist (5,794 scan flops and 9 lockup latches in 8 chains, 103 spare flops
outside them), reset from X on the patched RTL and the final netlist (CONFIG
reads 0x15), spares, decap, layers, the clock report at both corners, the
keep-out on the routed DEF, the floorplan check and the layout targets, with
the hold buffer target open.

10. Not done or open
====================

Done: ``.ci/run`` (``make ci``) on a clean clone of ``9a53b22`` with an empty
``HOME`` passed in 750 s on an otherwise idle machine, within the 20-minute
aim.

Done: ``make signoff`` ran from a clean clone of ``70ce273`` with an emptied
build folder and an empty ``HOME``, alone on the machine (15 cores, 47 GB),
and passed (exit 0) in 67 minutes 58 seconds of wall time::

    signoff: started 07:54:47
    signoff: layouts done 08:06:00
    SIGNOFF PASS aubisque: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS aubisque-eco: 31 passed; not applicable: lock, rebuilt, levels
    SIGNOFF PASS aubisque-r12: 31 passed; not applicable: lock, rebuilt, levels
    signoff: finished 09:02:45
    real    67m58.393s

The three layouts and GDS files took 11 minutes, with final DEFs
``a1f82fad`` (1.0), ``222ec1d9`` (1.1) and ``0b126576`` (1.2). Release 1.0's
sign-off ended at 08:33 (27 minutes), release 1.2's beside it at 08:41 (35
minutes), and release 1.1's, started after 1.0's, at 09:02 (29 minutes). The
own checks of the three layouts passed (on 1.2 with the hold buffer target
open, as pending). Used memory read 19 to 20 GB at two samples during the
runs; the peak was not logged. The lock check is not applicable in a clone
with no lock beside it. Each run's record check passed (16 of 16 items),
comparing its figures with those recorded in ``runs/signoff.csv``; release
1.2's read wire 2.5129e6 um, 122.6 mW, setup +1.4984 ns and hold
+0.10346 ns, as recorded.

An earlier form of the target, with the three sign-offs side by side (clone
of ``073f278``), built the same DEFs and passed 1.0 and 1.2, but the kernel's
out-of-memory handler stopped the 1.1 sign-off during the three runs' DRC
steps at 46 of 47 GB, after 65 minutes 20 seconds; that sign-off passed alone
on the same build (31 checks). This is why 1.1 now runs after 1.0 (commit
``9a53b22``).

Open or not done:

- The hold buffer target is missed (section 6).
- The trim stage measures the lead differently from the clock report, which
  judges the window, and reads up to 0.05 ns less; the highest final lead is
  0.997 ns (section 4, design review G4).
- The design review of the changed clock text ran after the split leaves had
  been built, not before (design review, section 4).
- A clamp taken between the release of ``presetn`` and the first snapshot is
  placed by no case, and stays so with the testbench locked.
- The overflow of t9 and t14 was not read and cannot be read again, since
  their scripts were dropped (section 2).
