.. ===========================================================================
.. wire_power.rst : wire length and power, first record to release 1.0
.. ===========================================================================

===============================================
Wire length and power, first record to release
===============================================

1. Runs
=======

The routed wire grew by 13% and the power on the workload by 3% between the
first recorded sign-off (layout of commit ``e3baeb0``) and release 1.0 (layout
of the sources of ``6bc5788``). Both layouts come from the same synthesized
netlist (identical to the byte), so every change below comes from the layout
scripts. Each layout was built again from an emptied build folder and
measured, as the table lists.

========================  ============  ===============================================
Layout                    Sources       Measured by
========================  ============  ===============================================
first record              ``e3baeb0``   ``make layout gds`` in a worktree of its own
                                        (7 min 17 s), then ``signoff run
                                        signoff/aubisque.toml --only
                                        power,parasitics`` (358 s)
release 1.0               ``main``      ``make signoff``: SIGNOFF PASS, 31 checks, record
                          (layout of    compared
                          ``6bc5788``)
keep trial                ``main``,     ``make layout`` (3 min 5 s), then ``--only
                          one line      power,parasitics`` (359 s)
                          changed
========================  ============  ===============================================

The rebuilt first layout reproduces the record: 2,580,830 um of routed wire
(2,580,800 in the record) and 121.6 mW. The release run gave exactly the
figures of the record, 2,922,952 um and 125.409 mW::

    PASS  routing      6 of 6 items passed, 3604 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aubisque: 31 passed; not applicable: frozen, rebuilt, levels

The keep trial is the release scripts with one change, the placer keeping
the buffers of its own timing repair (``global_placement`` without
``-keep_resize_below_overflow 0``), as in the first layout. It was built to
test the cause found in section 3 and was judged on wire, power and overflow
only.

``scripts/wire_classes.py`` wrote every class figure below from the final
DEFs and the power check's ``instances.tsv``::

    first=/var/cache/aubisque/h_wire
    python3 scripts/wire_classes.py wires e3baeb0=$first/build/layout/final.def \
        release=build/layout/final.def
    python3 scripts/wire_classes.py power \
        e3baeb0=$first/build/layout/final.def,$first/signoff_first/power/instances.tsv \
        release=build/layout/final.def,build/signoff/aubisque/power/instances.tsv

It stops on a DEF that it cannot read, for example a routing point with a
letter in a coordinate::

    wire_classes: bad_point.def: net _00001_: bad coordinate '18182O0'

2. Wire length by class
=======================

Each net falls in the first class that fits: pads (a port, pad cell or bond
pad), clock tree (clock nets and the SRAM branches), spare and tie (a spare
cell or a tie cell), SRAM pins (an SRAM pin), scan chain (every load a scan
data or scan-enable pin, a lockup latch or the scan-enable tree), and signal.
Supply nets are left out. The length is the centre line of the routed
segments, which sums to the router's total for the regular nets. The pad
class holds 4,270 um of bond pad strips in both layouts. A clock net that
touches a branch cell counts with the SRAM branches, a part of the clock
tree. The table gives the classes in um.

=========================  ============  ============  ==========  ========  ============
Class                      First         Release       Change      Share     Keep trial
=========================  ============  ============  ==========  ========  ============
signal                        2,059,100     2,375,962    +316,862    +92.6%     2,086,985
spare and tie                    34,673        59,495     +24,822     +7.3%        19,742
scan chain                      105,330       111,092      +5,762     +1.7%       106,137
pads                             41,405        43,427      +2,022     +0.6%        42,525
SRAM pins                       177,565       177,001        -564     -0.2%       134,238
clock tree                      167,027       160,245      -6,782     -2.0%       163,499
clock tree, SRAM branches        53,962        68,071     +14,109                  61,801
total                         2,585,100     2,927,222    +342,122      100%     2,553,126
=========================  ============  ============  ==========  ========  ============

A signal net takes the unit (``u_core.u_*``) of its name, of its driver or of
its loads. Most logic cells lost their names in synthesis, so an unnamed cell
takes the units of the nearest named cells, in shares where several are
equally near, over nets of up to 16 pins. The table gives the signal nets by
unit in mm.

===========  ========  ========  ========  ==========
Unit         First     Release   Change    Keep trial
===========  ========  ========  ========  ==========
u_bank          288.8     435.9    +147.1       287.8
u_mbist         170.9     274.1    +103.3       188.9
u_mixer         270.5     318.9     +48.5       270.7
u_model4        116.2     144.5     +28.3       107.1
u_model3        109.6     136.2     +26.6       110.5
u_coder          50.0      66.4     +16.4        49.9
u_out            26.9      34.9      +8.1        27.0
u_model2        137.4     145.3      +7.9       139.1
u_apb            31.4      33.0      +1.5        28.2
u_in             17.3      18.6      +1.3        17.6
u_model1        112.6     113.2      +0.6       115.5
u_model0        133.2     132.6      -0.6       133.0
u_packer         16.1      15.4      -0.7        16.3
u_pmcount         7.7       6.9      -0.7         8.5
u_clear          12.0      10.7      -1.3        12.1
u_ctx            30.5      26.5      -4.0        28.7
u_test           15.8      11.3      -4.5        17.4
u_fifo_in       114.9     108.3      -6.6       122.2
u_weight0       117.1     106.3     -10.8       125.6
u_addr           25.4      14.0     -11.4        19.4
u_weight1       139.6     123.6     -15.9       139.4
u_fifo_out      115.4      99.2     -16.2       122.0
all units      2059.1    2376.0    +316.9      2087.0
===========  ========  ========  ========  ==========

3. Causes of the wire growth
============================

Signal nets carry 93% of the growth, spread over the whole chip rather than
over a few long nets. The mean two-pin signal net grew from 28.7 um to 41.6
um. The growth is set at placement. Since release 1.0 the placer no longer
keeps the buffers of its timing repair (Cell budget by class, section 2).
Without them every timing pass of the placer saw a worst slack between -4.4 ns
and -0.5 ns and weighted the nets of the failing paths. In the first layout
the kept buffers left the slack positive at each pass (+0.22 to +1.07 ns).
Repair after placement then buffered 1,229 nets with 3,196 buffers, against
255 nets and 271 buffers before. The half-perimeter wire length of the
placement shows the step.

==============================================  ============  ============  ============
Wire length (um)                                First         Release       Keep trial
==============================================  ============  ============  ============
half perimeter after global placement              1,993,314     2,095,864     1,996,597
half perimeter after repair and legalization       2,169,743     2,549,165     2,173,346
routed                                             2,580,830     2,922,952     2,548,856
==============================================  ============  ============  ============

The keep trial, with only that line restored, routes 1.2% less wire than the
first layout, so the whole growth follows the placer's kept buffers. The
weighting and the later buffering were not measured apart. The units that
grew most (``u_bank``, ``u_mbist``, ``u_mixer``, ``u_model3`` and
``u_model4``) return to the first layout's lengths in the keep trial.

Spare and tie nets grew by 24.8 mm because 458 tie-high cells now drive 2,602
reset pins of flops without a reset in the RTL directly (36.9 mm). In the
first layout these pins hung on repair buffers and counted as signal nets. All
wire into reset and set pins fell, from 102.5 mm to 88.8 mm.

The SRAM clock branches, now tapped on the register tree behind a buffer,
carry 14.1 mm more wire, and the register tree 20.9 mm less, so the clock
class fell by 6.8 mm. The SRAM pin nets hardly changed in sum. Most of the 658
more hold buffers (1,581 to 2,239) sit at SRAM inputs (Cell budget by class,
section 2), where they cut the SRAM pin nets short, and the nets that hold a
hold buffer grew from 107.8 to 159.3 mm. The keep trial, with the first
layout's placement and 2,310 hold buffers, shows that cut alone (134.2 mm of
SRAM pin nets). With 3,097 antenna diodes fewer, the nets that hold a diode
fell from 192.0 to 76.4 mm, but a diode stands beside its pin and adds next to
no wire. The bond pad exit metal is drawn in the GDS and, in the DEF, as
strips across the gap, whose 4,270 um of centre line are the same in both
layouts, so it adds no measurable length.

4. Power by group
=================

Power is sign-off's power check on the workload at the typical corner. The
table gives the check's own groups in mW.

========================  ========  ========  ========  ==========
Group                     First     Release   Change    Keep trial
========================  ========  ========  ========  ==========
clock network               11.051    12.998    +1.947      12.703
registers (sequential)      30.245    30.763    +0.518      30.241
combinational                7.502     8.863    +1.361       7.595
macros (SRAMs)              69.059    69.050    -0.009      69.042
pads                         3.739     3.735    -0.004       3.735
total                      121.597   125.409    +3.812     123.317
========================  ========  ========  ========  ==========

Switching power rose by 2.009 mW and internal power by 1.802 mW. The wire
capacitance extracted at the typical corner rose from 366.7 pF to 429.3 pF
(362.6 pF in the keep trial). The table splits the same totals by the cell
classes of Cell budget by class, section 1, in mW.

========================  ========  ========  ========  =======  ==========
Class                     First     Release   Change    Share    Keep trial
========================  ========  ========  ========  =======  ==========
SRAM clock branches          3.423     5.431    +2.008   +52.7%       5.499
register clock tree          7.628     7.567    -0.061    -1.6%       7.204
flops                       29.809    30.307    +0.498   +13.1%      29.801
logic                        5.751     6.795    +1.044   +27.4%       5.755
repair buffers               1.476     1.712    +0.236    +6.2%       1.449
hold buffers                 0.154     0.234    +0.080    +2.1%       0.269
spare cells                  0.417     0.436    +0.019    +0.5%       0.421
SRAMs                       69.059    69.050    -0.009    -0.2%      69.042
pads                         3.739     3.735    -0.004    -0.1%       3.735
other cells                  0.140     0.140     0.000     0.0%       0.140
total                      121.597   125.409    +3.812     100%     123.317
========================  ========  ========  ========  =======  ==========

Other cells are lockup latches, fill and decap. Tie cells, antenna diodes,
the scan-enable tree and the process-monitor placeholder show under
0.001 mW each. The logic, flops, repair and hold buffers of each unit give
the split below, in mW, for the units that changed by more than 0.03 mW.

===========  ========  ========  ========  ==========
Unit         First     Release   Change    Keep trial
===========  ========  ========  ========  ==========
u_bank         12.613    13.493    +0.880      12.633
u_mixer         6.856     7.182    +0.326       6.844
u_model3        1.605     1.769    +0.164       1.602
u_model2        1.641     1.740    +0.099       1.645
u_model1        1.501     1.591    +0.090       1.524
u_model0        1.558     1.645    +0.087       1.570
u_model4        1.532     1.604    +0.072       1.535
u_weight1       1.536     1.590    +0.054       1.532
u_mbist         0.759     0.793    +0.034       0.755
u_coder         0.988     1.020    +0.032       0.953
u_weight0       1.506     1.537    +0.031       1.537
all units      37.190    39.048    +1.858      37.274
===========  ========  ========  ========  ==========

5. Causes of the power growth
=============================

The SRAM clock branches carry half of the growth, 2.0 mW. Their buffers and
delay cells grew from 606 to 927. The branches now start on the register tree
behind a tap buffer (Cell budget by class, section 2), and the tree stage aims
the SRAM lead at 0.7 ns (Sign-off of release 1.0, section 2). The keep trial,
with the same clock scripts, shows the same 2.1 mW, so this share does not
depend on the placement. The register tree itself is unchanged (7.63 to 7.57
mW).

The logic, flops and repair buffers add 1.8 mW, nearly all of it switching
power on the longer wires of section 3. In the keep trial these three classes
return to the first layout's figures within 0.03 mW, and the trial's total is
2.09 mW under the release. ``u_bank`` and ``u_mixer``, whose nets grew most,
take 1.2 mW of the units' 1.86 mW.

The 658 more hold buffers add 0.08 mW. The SRAMs and the pads are unchanged
(69.06 and 3.74 mW), so the bond pad exit metal shows no cost in the pad
group. The antenna diodes have no measurable power in either layout, and
their removal gave no visible saving.

6. Global route overflow
========================

The route stage runs the global router twice, once on the clock tree stage's
database and once after the repair that follows, and the second route is the
final one. Its figure is the last overflow line of the global router (GRT) in
the route stage's log, which ``scripts/wire_classes.py overflow LOG`` prints
with its line number. The command exits 1 when the log holds no such line, as
it did on a copy of the release log with those lines removed. For the ECO run
of release 1.1 it reads the route log under ``build/eco/layout/``. The table
gives the figures in tracks.

================  =========================  ============  ===========
Layout            Final overflow             Line of log   First route
================  =========================  ============  ===========
first record      4 tracks on 4 gcell edges  229           4
release 1.0       283 tracks on 243 edges    226           294
keep trial        2 tracks on 2 gcell edges  241           2
================  =========================  ============  ===========

In the release's first route, 236 of the 294 tracks are on Metal2, and the
tightest area reaches 104% of what detailed routing can fill. The overflow is
counted against the capacity left after the router's layer adjustments (65% on
Metal2). The router reports free tracks on every such edge before those
adjustments, and detailed routing ended with no violation. The overflow
follows the placement, since the keep trial routes with 2 tracks.

7. Not measured
===============

The keep trial had no timing, DRC, LVS or antenna check, so the price of
keeping the placer's buffers (4,633 repair buffers against 3,079, 33,720 cells
against 32,986) was not weighed against its 13% of wire and 2.1 mW. Power
leaves out glitches, since the activity comes from a simulation without cell
delays, and the placeholder's power is its Liberty estimate. The unit figures
depend on the rule for unnamed cells. Breaking ties by name instead of in
shares moved one unit by up to 70 mm, so they are good to some tens of mm and
a few tenths of a mW, while the class figures do not depend on it. A scan
connection on a functional flop output counts with that net's unit, not with
the scan class. The exit metal drawn only in the GDS is not in the DEF and was
not measured.
