.. ===========================================================================
.. release_1p1.rst : the release 1.1 change on the routed layout
.. ===========================================================================

=======================================
Release 1.1: the clamp flag change
=======================================

1. Runs
=======

Release 1.1 is a metal-only change of the routed release 1.0 database
(specification, section 18). ``make eco-layout`` applies
``eco/clamp_eco.tcl`` to ``build/layout/final.odb`` and writes
``build/eco/layout/final.*``, and ``make eco-gds`` streams and fills its GDS.
The table lists the runs that decided something. Runs on ``r10`` used the
layout that ``make signoff`` rebuilt from an emptied build folder at commit
``96e5ac8`` (release 1.0 again: SIGNOFF PASS, 31 checks, the record compared).
Every run of the stage on it gave the same final DEF (md5 ``222ec1d9``), at
four threads and at eight.

==========================  ========  =========================================================
Run                         Commit    Result
==========================  ========  =========================================================
stage trial on r10          6b6234b   25 nets routed, 0 router and antenna violations, no other
                                      net changed; setup +1.433 ns, hold +0.100 ns at global
                                      route
``--only frozen,goals``     6b6234b   frozen passed (cells added, moved, removed and resized
                                      0, 25 nets rerouted)
``--only crossings``        206586e   failed in shift mode (section 5), then 14 of 14 passed
extra rules, 1.1 GDS        6b6234b   0 markers in 863 rules with density, 5,179 s
strict antenna, 1.1 GDS     6b6234b   0 nets over a ratio of 200
``--record`` on r10         92f6ca2   30 checks passed, design failed: 17 bench runs, at most
                                      12 (section 6)
``--record`` on r10         3edca0c   SIGNOFF PASS, 31 checks; figures written to
                                      ``signoff.csv`` (commit ``5619a8d``)
``--release`` on r10        5619a8d   SIGNOFF PASS, 32 checks, record compared
==========================  ========  =========================================================

2. Taps and spare cells
=======================

The stage finds its taps by structure, ahead of any repair buffer, and stops if
a cell it expects is not there. The table gives each tap with the loads of its
net in release 1.0.

=========================  ==============================  =====  =================================
Signal                     Net                             Loads  Found as
=========================  ==============================  =====  =================================
clamp event                ``_04136_``                     2      gate of ``in_flight[2]``'s inverter
                                                                  and the OR of ``b_dout[7:6]``
snapshot edge              ``_15990_``, copies             1      inverter after the XNOR of
                           ``net32702``, ``net32703``             ``request_sync`` and
                                                                  ``acknowledge``
capture                    ``_04158_``, copy ``_16084_``   6      XNOR of ``request`` and
                                                                  ``acknowledge_sync``
``mirror_valid``           ``u_core.u_apb.mirror_valid``   3      the register's output
release 1.0 set term       ``_18125_``                     1      B1 of the flag's AND-OR gate
APB reset in ``clk_core``  ``_15998_``, copy ``net35334``  1      reset pin of ``acknowledge``
``paddr[5:4,1]`` = 0       ``_03976_``                     3      input of the address 0 decode
``paddr[3:2]`` = 0         ``_16107_``                     6      input of the address 0 decode
=========================  ==============================  =====  =================================

The spare cells taken are listed below with their places and clocks. The two
flops are sinks of the ``clk_core`` tree, each on the leaf it joined in release
1.0.

=========  =================  ==================  ====================================
Role       Cell               Place (um)          Clock
=========  =================  ==================  ====================================
seen       ``spare_67_flop``  1548.72, 1472.31    ``clknet_leaf_182__00597_``
seen-nor   ``spare_67_nor``   1540.80, 1468.53
seen-or    ``spare_67_inv``   1537.20, 1468.53
snapshot   ``spare_91_flop``  1543.92, 1362.69    ``clknet_leaf_168__00597_``
carry      ``spare_91_inv``   1534.32, 1358.91
qualify    ``spare_91_nand``  1536.00, 1358.91
new-event  ``spare_91_nor``   1537.92, 1358.91
any-event  ``spare_90_nor``   1537.44, 1185.03
set        ``spare_90_inv``   1538.16, 1188.81
revision   ``spare_90_nand``  1535.52, 1185.03
=========  =================  ==================  ====================================

Ten cells of three clusters are used, and 414 spare gates and flops stay free.
``make check-spares`` on the 1.1 layout: every flop lies within 125.2 um of a
cluster that keeps unused cells (the same worst flop and cluster as in 1.0),
and cluster ``spare_91`` keeps only its ties.

3. Routes
=========

The stage destroys the wiring of the 25 nets whose pins change, routes them
globally in incremental mode and then in detail, with every other wire in
place. ``make eco-routes`` compares the two final DEFs net by net: the 25 nets
that differ are exactly the 25 planned, 10 new and 15 reconnected, and none is
rerouted alone or removed. Sign-off's frozen check gives the same
``nets_rerouted`` of 25. The longest new or extended routes:

=========================  ===========  ==========  ==========  ===========================
Net                        Change       Before um   After um    Layers after
=========================  ===========  ==========  ==========  ===========================
``_04136_`` (clamp event)  reconnected  671.8       701.7       Metal2 to Metal5
``_03976_``                reconnected  258.2       443.7       Metal2 to Metal5
``net32702`` (snapshot)    reconnected  91.6        270.8       Metal2 to Metal4
``net35334`` (APB reset)   reconnected  53.4        224.1       Metal2 to Metal4
``_16107_``                reconnected  47.9        217.1       Metal2 to Metal5
``eco_clamp_new_event``    new          0           177.9       Metal2 to Metal4
``eco_clamp_set``          new          0           153.4       Metal2 to Metal4
``_18125_``                reconnected  13.1        150.5       Metal2 to Metal4
``eco_config_revision``    new          0           142.8       Metal2 to Metal5
``eco_clamp_seen``         new          0           128.5       Metal2 and Metal3
=========================  ===========  ==========  ==========  ===========================

The incremental global route stored no congestion marker of its own, so the
change adds no overflow to the 283 tracks of release 1.0's route. The
detailed route and the router's antenna check reported no violation. The
routed wire grew by 1,755 um (0.06%) and the vias by 92. The GDS keeps the
base layers' fill (56,718 Activ and GatPoly fill cells in both), and the
metal fill is drawn again around the new wires (Metal3 168,167 to 168,153
cells, Metal5 237,589 to 237,593).

4. Timing
=========

Sign-off slack of both releases, with extracted parasitics, is given below
for each mode and corner.

=====  =======  ===========  ===========  ===========  ===========
Mode   Corner   Setup 1.0    Setup 1.1    Hold 1.0     Hold 1.1
=====  =======  ===========  ===========  ===========  ===========
func   slow     +1.462       +1.462       +0.087       +0.087
func   typ      +3.824       +3.824       +0.088       +0.088
func   fast     +4.115       +4.115       +0.075       +0.074
shift  slow     +3.205       +3.206       +0.317       +0.317
shift  typ      +5.856       +5.856       +0.176       +0.176
shift  fast     +7.113       +7.113       +0.078       +0.078
bist   slow     +1.462       +1.462       +0.087       +0.087
bist   typ      +3.824       +3.824       +0.088       +0.088
bist   fast     +4.115       +4.115       +0.075       +0.074
=====  =======  ===========  ===========  ===========  ===========

The paths through the new cells keep far more margin than the chip's worst
(``make eco-timing`` on sign-off's parasitics of 1.1): at worst +5.543 ns of
setup (slow, through seen-nor) and +0.183 ns of hold (fast, into the snapshot
flop). The carry gate lies only on the crossing into ``pclk``, which has a
maximum delay and no hold check.

``scripts/hold_endpoints.py`` gives the 20 worst setup and hold endpoints of
each mode for both releases. They are the same endpoints, in the same classes,
within 3 ps: the worst hold endpoint, ``B_BIST_DIN[2]`` of ``u_model2``, moved
from +0.075 to +0.074 ns, and the hold at the flag's ``pwdata[0]`` port path
from +0.136 to +0.138 ns. The critical region stays the mixer loop. Port
skew is unchanged to 0.1 ps on every clock (``clk_if`` 0.181 ns at slow, limit
0.6 ns), and so are the port budgets' slacks.

5. Crossings
============

The new snapshot flop crosses into ``pclk`` through the capture qualifier and
is listed as a qualified crossing. The first crossings run also failed the
shift mode with 3,200 unlisted crossings: the two new flops are outside the
chains and load their functional inputs while the chains shift, which brings
that mode under the check, where release 1.0 had none. In shift the resets
come straight from their pads, and the chains pass between clock trees
through lockup latches; both are entered for the shift mode with scheme
``other`` and their reasons. The check then passed with 14 items.

5.1 Shift mode
--------------

Release 1.0's crossings check never searched the shift mode. Its report notes::

    mode shift only shifts scan chains, and was not searched

With ``scan_en`` at 1 every register of release 1.0 loads its scan input, so
the check skips the mode. In release 1.1 the two new flops take the snapshot
edge on ``SCE`` instead of ``scan_en`` and keep loading functional data while
the chains shift. The note is gone from the 1.1 report and the whole mode is
searched.

The search did not find crossings in the new flops' own cone. Their data
inputs (snapshot edge, clamp event and ``clamp_seen``) are all ``clk_core``
nets, and the only shift lines that end on them are the reset lines of
``presetn``. Apart from those two, every path that the check listed was in
release 1.0 as well. In ``test_mode`` each reset pad reaches the asynchronous clears directly
through the reset multiplexers, and the chains pass from one tree to the next
through lockup latches. The 3,200 shift lines of ``crossings.tsv`` are counted
by source and destination clock in the table below.

==========================  ===========  =========  =======================
Source                      Destination  Crossings  Entry
==========================  ===========  =========  =======================
``rst_core_n``              clk_core         2,863  ``other/presetn``
``rst_if_n``                clk_if             193  ``other/presetn``
``presetn``                 pclk                98  ``other/presetn``
``presetn``                 clk_core            37  ``other/presetn``
``scan_lockup_0`` to ``6``  clk_core             7  ``other/scan_lockup_*``
``scan_lockup_7``           clk_if               1  ``other/scan_lockup_*``
``scan_lockup_8``           pclk                 1  ``other/scan_lockup_*``
total                                        3,200
==========================  ===========  =========  =======================

The 37 ``presetn`` lines into ``clk_core`` are the ``clk_core`` half of the
APB block: ``acknowledge``, ``reset_seen``, the 29 snapshot bits, both
synchronizers in that domain and the two new flops. Lockup latches 0 to 6 and 8
are clocked by ``clk_if`` and latch 7 by ``clk_core``. Each lockup line ends on
the scan input of the flop that follows its latch in the chain. Three of the
lines::

    shift  rst_core_n     asynchronous  u_core.u_bank.write_pin[225]  clk_core  other/presetn
    shift  presetn        asynchronous  spare_91_flop                 clk_core  other/presetn
    shift  scan_lockup_8  clk_if        u_core.u_apb.prdata[7]        pclk      other/scan_lockup_*

No line ends on a functional input fed from another clock, so the two
non-scan flops opened the mode to the check but added none of its crossings
beyond their two reset lines.

Release 1.2 is expected, not measured, to list none of these. Its two flops
are scan flops with ``scan_en`` on their multiplexer, so in shift every
register loads its scan input again and the check is expected to skip the
mode as it did for release 1.0. The reset bypass and the lockup latches stay
in the design (the number of latches follows the new stitching), but outside
the search. Should a register of release 1.2 still load functional data in
shift, the mode would be searched again, and the same two kinds would return
with about one line per register with an asynchronous clear and one per
lockup latch. The release 1.2 record (section 8) gives the measured outcome:
the check skips the mode, with the same note as for release 1.0.

6. Tests
========

The five testbench cases of the change were written from the changed
interface text. ``make eco-cases`` runs each on the release 1.0 RTL and on the
patched RTL:

==================  =============================================================  ========
Case                Release 1.0                                                    1.1
==================  =============================================================  ========
clamp_saturate      fails: one clamp after saturation leaves STATUS.clamp at 0     passes
clamp_race          fails: no read sees the flag of a clamp after saturation       passes
clamp_reset         fails: one clamp after ``presetn`` leaves the flag at 0         passes
clamp_presetn       fails: one clamp after the reload leaves the flag at 0         passes
revision            fails: CONFIG reads 05, expected 15                            passes
==================  =============================================================  ========

The bench also had to accept CONFIG 0x14 and 0x15 at start-up, or every old
run fails on 1.1. In the clamp_race case a clearing write lands one ``pclk``
cycle before, in, and after the cycle in which the flag is set, and reads 1, 1
and 0. Sign-off allows twelve bench runs, so the record run failed its design
check with 17. The four clamp cases now run in sequence at the end of
``reset_apb``, each after a full reset of the three resets that is checked to
return every register to its reset value, and the revision case at the end of
``apb``, so release 1.1 keeps release 1.0's twelve runs. With the patched
bench both runs fail on release 1.0 and pass on release 1.1, in the simulator
and in Verilator, and the twelve runs take 18.1 s in the simulator and 12.9 s
in Verilator on release 1.1 (40 s allowed). The individual cases stay in the
bench for ``make eco-cases``.

On the 1.1 netlist, gate-level simulation passed every run from files.synth
and from the final netlist (34 items), the scan shift simulation passed
through all eight chains, and the reset-from-X run read CONFIG as 0x15 with
every output known after reset. Mutants and coverage on the patched RTL kept
release 1.0's figures (26 of 30 and 15 of 20 caught, 99.8% of lines and 99.3%
of branches).

7. Views
========

``make eco-views`` built the 16 hand-off views of release 1.1 into
``build/eco/views`` and read each back: ``views: 24 read-backs, 16 views,
PASS`` (4 minutes). The simulation view ran the patched ``+test=apb``, which
holds the revision case, to BENCH PASS in 9 s, and the LVS view matched the
database of the 1.1 sign-off run (189,368 instances, 495,356 connections,
none apart).

8. Not checked
==============

- Scan does not reach the faults of the two non-scan flops and the gates that
  only they drive (specification, section 18.3). No test pattern covers them.
- The clamp_race case takes the APB slave to sample a read and perform a write
  at the same edge. The interface document now states this (section 3.3), and
  the case relies on it without checking it apart.
- A clamp taken between the release of ``presetn`` and the first snapshot is
  not placed from outside; the cases check only clamps inside ``presetn``.
