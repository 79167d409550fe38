.. ===========================================================================
.. views.rst : hand-off views of the routed chip, read back
.. ===========================================================================

==========================================
Hand-off views: build and read-back record
==========================================

1. Run
======

The views were built from the frozen layout of commit ``e3baeb0``
(``build/layout_e3b`` with the process-monitor views of ``build/procmon_e3b``)
and read back in the same call::

    make views LAYOUT_DIR=build/layout_e3b PROCMON_DIR=build/procmon_e3b \
        VIEWS_DIR=build/views_s2/views \
        VIEWS_SPEF_REFERENCE=build/signoff_e3b/parasitics/typ_1p20V_25C.spef

The call took 132 s on four threads: 22 s to build the views and the rest
for 22 read-backs. It ended with ``views: 22 read-backs, 16 views, PASS``.
The constraints were read from the working tree, where ``shift.sdc`` held
uncommitted hold exceptions for functional crossings. The shift view carries
them, which is why it is twenty times larger than the other two.

2. Views
========

Every view is written from the router's final database, except the GDS, which
is the merged one of the layout, and the pinout, which is read from the final
DEF. The table lists them.

==================================  ======================================================  ============
File                                Contents                                                Size
==================================  ======================================================  ============
``aubisque.gds``                    merged GDS: pads, bond pads, SRAMs, placeholder,        106.4 MB
                                    seal ring, fill
``aubisque.v``                      netlist for simulation, no supplies, no physical cells  4.5 MB
``aubisque_lvs.v``                  netlist for LVS, with supply pins and physical cells    15.5 MB
                                    (``write_verilog -include_pwr_gnd``), no bond pads
``aubisque_{max,nom,min}.spef``     parasitics of the three RC corners                      50.4 MB each
``aubisque_{func,shift,bist}.sdc``  constraints of each mode, propagated clocks             21 to 415 kB
``aubisque.lef``                    abstract: die, 65 pins on the bond pads, obstructions   0.7 MB
``aubisque_<corner>.lib``           timing model at slow, typical and fast                  120 kB each
``aubisque_pinout.{csv,rst}``       bond-pad table                                          7 and 10 kB
``aubisque_scan.txt``               traced scan chains and shift protocol                   455 kB
==================================  ======================================================  ============

The bond pads are left out of both netlists because they hold metal alone and
join their pad cell's net in the GDS. The read-backs of the parasitics and
constraints time a third netlist, kept in the work folder, that also holds the
antenna diodes and bond pads named by the SPEF.

2.1 Parasitics
--------------

The kit's rules hold one nominal model. The maximum and minimum files scale
every capacitance, ground and coupling, and each net's total by 1.12 and 0.88
in the values themselves, and keep ``*C_UNIT 1 PF``. Sign-off reaches the same
corners by writing the factor into ``*C_UNIT``. Resistance is nominal in all
three. The read-back compared the files net by net: the largest deviation from
the exact factor was 5.5e-6, the rounding of six digits.

Against the sign-off run's nominal SPEF the extraction shares 33,229 nets, and
their total capacitance is 2.9% higher. The five largest nets agree within
2.1%, as the following table shows.

==========  ==============  ===================  =====
Net         This run (pF)   Sign-off run (pF)    Ratio
==========  ==============  ===================  =====
net3953     0.4714          0.4816               0.979
net3881     0.4294          0.4328               0.992
net3625     0.4221          0.4289               0.984
net4107     0.4170          0.4217               0.989
net3872     0.3925          0.3956               0.992
==========  ==============  ===================  =====

The 61 signal port nets appear only here: the router's extraction includes the
bond-pad metal, 1.6 pF nominal on each, where the sign-off file has no entry.

2.2 Timing models
-----------------

Each model was written in a session of its own with only that corner's
Liberty loaded, func mode, from a copy of the constraints without
``set_driving_cell``. The slow model takes the maximum parasitics, typical the
nominal and fast the minimum. The arcs read back from each model show the
corners apart (rise / fall, ns).

===========================  =============  =============  =============
Arc                          Slow           Typical        Fast
===========================  =============  =============  =============
``clk_if`` to ``out_valid``  4.73 / 4.62    2.83 / 2.59    1.92 / 1.66
``in_valid`` setup           5.03 / 4.76    2.95 / 2.82    1.82 / 1.71
``in_valid`` hold            -0.50 / -0.71  -0.21 / -0.38  -0.09 / -0.17
session setup slack          1.423          3.290          3.784
session hold slack           0.031          0.018          0.003
===========================  =============  =============  =============

3. Read-back
============

Each view was read once by the tool that would consume it. The table gives
what each reported.

=======================  ==========  ==========================================================  ===========================
View                     Tool        Reported                                                    Errors, warnings
=======================  ==========  ==========================================================  ===========================
GDS                      KLayout     one top cell ``aubisque``, 650 cells, 57 layers,            0, 0
                                     580,667 instances, extent 0 to 3,085 um; 9 SRAMs,
                                     77 pad cells, 77 bond pads, placeholder, seal ring
simulation netlist       simulator   elaborated with the kit's cell, pad and SRAM models         0, 0
LVS netlist              OpenROAD    205,365 instances, 33,301 nets, 65 ports,                   0, 1,008
                                     172,241 physical cells, 411,519 supply connections
SPEF max / nom / min     sta         36,624 instances linked, 423 drivers without parasitics,    0, 1 each
                                     none with loads; ``clk_core`` 2.01 / 1.82 / 1.62 pF
SDC func                 sta         3 propagated clocks, 2 unconstrained endpoints (as the      0, 2
                                     source), setup 1.423 ns, hold 0.029 ns at slow
SDC shift                sta         4 unconstrained endpoints (as the source),                  0, 2
                                     setup 0.339 ns, hold 0.311 ns at slow
SDC bist                 sta         2 unconstrained endpoints (as the source),                  0, 2
                                     setup 1.423 ns, hold 0.029 ns at slow
LEF                      OpenROAD    BLOCK 3,085 x 3,085 um, 65 pins in 77 shapes,               0, 0
                                     15,427 obstruction shapes
Liberty slow, typ, fast  sta         cell ``aubisque``, 66 pins, arcs as in 2.2                  0, 0
pinout                   script      77 pads against 77 planned, same signals, cells and         0, 0
                                     sides, each side in the planned order
scan description         script      8 chains, 5,792 flops and 9 lockup latches, lengths and     0, 0
                                     order equal to the stitching list
=======================  ==========  ==========================================================  ===========================

The warnings are all of known cause. In the LVS netlist each ``VDD`` and
``VSS`` pin is reported as an unknown port (STA-0201, capped at 1,000), since
the timer's netlist reader keeps no supply pins, and the seven I/O filler and
corner masters have no Liberty (ORD-2011). The SPEF and SDC sessions warn once
that the bond pad has no Liberty and is taken as a black box (198). The SDC
sessions also warn that ``u_procmon/osc_out`` is no valid start point (1554),
with the source constraints as well as the written ones. The 423 drivers
without parasitics are the four outputs of each of the 104 spare clusters and
the seven unused ``pwdata`` pad outputs, none of which has a load.

4. Failure demonstration
========================

``make views-fault`` copies the views, cuts the maximum SPEF at half its
length and runs the read-back on the copy, which must fail::

    spef_max         sta        FAIL (exit 1)           2 s  errors 1, warnings 1 (198 x1)
    FAULT spef_max: FAIL (exit 1)
    views: 22 read-backs, 16 views, FAIL
    views-spef-cut: failed, as it must: FAULT spef_max: FAIL (exit 1)

The timer stopped with ``Error: 1670 ... syntax error``, and the scale check
and the SDC sessions, which read that file, failed with it. A second trial
by hand, with the LEF removed and the scan description emptied, ended with
``FAULT view ... aubisque.lef is missing`` and ``... aubisque_scan.txt is
empty`` and a failing exit.

5. Release 1.0
==============

``make views`` on the release layout (``signoff_release.rst``) passed all 22
read-backs (``views: 22 read-backs, 16 views, PASS``). Its bond pads stand 7 um
off their pad cells, joined by a Metal5 strip of special wiring that the
extractor does not follow, so the extraction finds the 61 signal and clock
port nets open (RCX-0570). The export keeps the extraction only if every open
net is a port's net and no other fault is reported; the release run printed
``views: 61 signal port nets open across their bond pad gaps, no other
fault``. The SPEF therefore leaves out the few micrometres of each port net
between the pad cell and its bond pad. ``make views-fault`` now also removes
the wiring of one core net in a copy of the layout, and the export refuses
it::

    views-net-open: failed, as it must: Error: views_export.tcl, 71 views: the
    extraction finds _00001_ open, which is no port's net

The GDS read-back found 649 cells, the nine SRAMs, 77 pad cells, 77 bond
pads, the placeholder and the seal ring.

6. Simulation and LVS netlists
==============================

Two read-backs were added after the release, so ``make views`` now runs 24.
They were run on the rebuilt release 1.0 layout in ``build/layout``, after
the sign-off run of that layout into ``build/signoff/aubisque`` had passed
``lvs``::

    make views VIEWS_DIR=/var/cache/aubisque/h_views/views

The call ended with ``views: 24 read-backs, 16 views, PASS``.

6.1 Bench on the simulation netlist
-----------------------------------

The simulation netlist runs the testbench's APB case (``+test=apb +seed=9``)
at the design's clock periods. The case checks every register's reset value,
the errors of unmapped addresses, CTRL, the clearing of ``STATUS.clamp`` and
the process-monitor count, and codes the ``out_of_range`` reference case
twice, byte by byte. The kit's cell models run without timing and from X, as
in the reset check, with the bench's SRAM and process-monitor models. The
read-back passes only if the last line of the run is ``BENCH PASS``, and
``make views-sim`` runs it alone::

    netlist_bench    simulator  pass                   11 s  errors 0, warnings 0
        bench +test=apb +seed=9, exit 0 in 9 s
        result BENCH PASS

The SRAM models report two accesses to one word at the same edge seven
times near 25 us. The RTL run of the same case reports the same seven.

6.2 LVS netlist against sign-off
--------------------------------

The view is not the netlist that sign-off compared. ``views_export.tcl``
writes it with ``write_verilog -include_pwr_gnd`` from the router's final
database, without the bond pads. Sign-off's ``lvs`` check compares the GDS
with no Verilog. It imports ``final.def`` into a database of its own, dumps
every instance with its pins and nets (``decks/database.tsv``) and requires
each pin of that dump to reach its net in the extracted GDS.

The read-back reads the view and the dump, names every net that carries a
port after the port, removes escape characters and compares the sets of
(instance, master, pin, net). Bond pads are left out on both sides, because
the view has none. So are ``sg13g2_fill_1`` and ``sg13g2_fill_2``, which
hold no devices and whose supply pins the check does not require. Decaps,
antenna diodes, I/O fillers and corners are compared. Any difference fails::

    lvs_database     python     pass                   15 s  errors 0, warnings 0
        189368 instances, 495346 connections in .../views/aubisque_lvs.v
        189368 instances, 495346 connections in build/signoff/aubisque/decks/database.tsv
        connections only in the view 0, only in the database 0

With only the bond pads left out, the two are equal as well (202,827
instances, 522,264 connections). The sign-off run's ``lvs`` passed (27 of 27
items, 2,156 s), so the view holds the connections that were signed off. The
read-back needs the dump of a sign-off run on the same layout
(``VIEWS_LVS_DATABASE``) and fails without it.

6.3 Failure demonstration
-------------------------

``make views-sim-fault`` turns the 100th NAND of a copy of the simulation
netlist into a NOR, the gate that the equivalence fault breaks.
``make views-lvs-fault`` moves the output of the 100th NAND of a copy of the
LVS netlist onto ``VSS``. Both copies are refused::

    views-sim-gate: failed, as it must: readback: result BENCH FAIL apb: 12 failed checks
    views-lvs-pin: failed, as it must: readback: FAULT _18956_/Y (sg13g2_nand2_1) on VSS in the view only

The broken NAND lies in the mixer. The coded bytes of ``out_of_range`` differ
from byte 243 (53.0 us) on, and the bench stops at its limit of 12 failed
checks. The compare also lists ``_18956_/Y`` on its own net ``_01330_`` as
found in the database only. ``make views-fault`` failed as in sections 4 and
5, with 24 read-backs.

6.4 Run times
-------------

The following table gives the wall-clock times after the sign-off run had
ended, on a machine that other jobs kept loaded (load average 11 to 19).

=========================================================  ========
Call                                                       Time
=========================================================  ========
``make views`` (build 30 s, 24 read-backs in 168 s)        199 s
read-back ``netlist_bench``                                11 s
read-back ``lvs_database``                                 15 s
``make views-sim``                                         11 s
``make views-sim-fault``                                   5 s
``make views-lvs-fault``                                   10 s
``make views-fault views-sim-fault views-lvs-fault``       126 s
=========================================================  ========

7. Not checked
==============

The simulation netlist runs one bench case without cell timing, so the other
cases and the netlist's timing are left to sign-off's ``gatesim`` and the
timing checks. The LVS view is compared with sign-off's database, which the
``lvs`` check compared with the GDS, and not with the GDS itself. The timing
models were not checked against flat timing beyond the arcs above, and
write_timing_model drops exceptions with ``-through`` or ``-to``, so the
models may be tight on those paths. The models map ``IOVDD`` to the core
voltage at each corner. The abstract's signal pins lie on Metal5 and its
supply pins on TopMetal2, as the final DEF has them. The fast session's hold
slack of 3 ps, at SRAM data pins, lies below sign-off's 69 ps for the same
corner, since the board driver is left out and the extraction differs.
