.. ===========================================================================
.. integration.rst : Aubisque notes for package, board, test and software
.. ===========================================================================

======================================
Aubisque integration notes
======================================

1. Design
=========

Aubisque is a quality-score encoder on one IHP SG13G2 die of 3,085 um square,
with a 1.2 V core and 3.3 V I/O cells. It holds 77 pads: 61 signal pads and 16
supply pads. Ports, protocols and registers are given in the interface
document, and the arithmetic and the test structures in the specification.
These notes collect what the package, the board, the tester and the host
software need, for the releases that are offered to integration: 1.2, 1.3
and 1.4. All three share the die, the pad ring, the bond pads and the
pinout.

2. Releases
===========

2.1 Choosing a release
----------------------

The table gives the use of each release. Releases 1.0 and 1.1 are earlier
layouts of the same pinout, replaced by release 1.2.

=======  ===========================================  ===========  ==========  ==============================
Release  Use                                          Core clock   Workload    Sign-off
                                                                   power
=======  ===========================================  ===========  ==========  ==============================
1.2      the chip at 103 MHz                          9.708 ns     122.6 mW    SIGNOFF PASS
1.3      the 120 MHz grade, 20 M qualities/s          8.333 ns     142.3 mW    SIGNOFF PASS
1.4      the chip at 103 MHz with 29 clock gates, at  9.708 ns     110.9 mW    SIGNOFF OPEN, not signed off:
         9.5% less power than release 1.2                                      the mutant bar is missed
=======  ===========================================  ===========  ==========  ==============================

Release 1.2 is the signed-off chip for 17 M qualities/s. Release 1.3 is
taken where 20 M qualities/s is needed, and the board then drives
``clk_core`` at 8.333 ns. Release 1.4 is taken where power matters more than
a complete sign-off. Its layout meets every target of its table, and its
one open item is the testbench's mutant score: 25 of 30 mutants of the draw
over all modules are caught against a bar of 26. No valid test shows any of
the five survivors, and the one that is new in release 1.4 leaves every
chip output the same in the bench's runs (releases document, section 1).
The power figures are sign-off's, on the bench's workload at the typical
corner.

2.2 Views and reports
---------------------

Each release's hand-off views are built from its final routed database and
read back by the tool that would consume each one (views record). The
release's sign-off runs before its views, since the read-back of the LVS
netlist compares it with sign-off's dump of the database. ``make signoff``
builds all five layouts with their GDS and sign-offs. The table gives the
targets of each release.

=======  ======================  ==============================  ======================  ==========================
Release  Layout and GDS          Sign-off configuration          Views and their folder  Sign-off report excerpts
=======  ======================  ==============================  ======================  ==========================
1.2      ``make r12-layout``     ``signoff/aubisque_r12.toml``   ``make r12-views``,     ``runs/release_1p2.rst``,
         and ``make r12-gds``                                    ``build/r12/views``     section 9.2
1.3      ``make r13-layout``     ``signoff/aubisque120.toml``    ``make r13-views``,     ``runs/release_1p3.rst``,
         and ``make r13-gds``                                    ``build/r13/views``     section 7.1
1.4      ``make r14-layout``     ``signoff/aubisque_r14.toml``   ``make r14-views``,     ``runs/release_1p4.rst``,
         and ``make r14-gds``                                    ``build/r14/views``     section 7
=======  ======================  ==============================  ======================  ==========================

A sign-off runs with ``signoff run CONFIGURATION`` from the repository's
root. Every release has the same set of views, listed below.

=======================================  =========================================  ==========================================
View                                     File in the views folder                   Built from
=======================================  =========================================  ==========================================
Merged GDS with pads, bond pads, SRAMs,  ``aubisque.gds``                           the release's GDS stage, copied
placeholder, seal ring and fill
Netlist for simulation                   ``aubisque.v``                             the router's final database
Netlist for LVS, with supply pins        ``aubisque_lvs.v``                         the router's final database
SPEF at max, nom and min RC              ``aubisque_max.spef``,                     extraction of the final database with the
                                         ``aubisque_nom.spef``,                     kit's rules, scaled by 1.12 and 0.88
                                         ``aubisque_min.spef``
SDC for each mode, propagated clocks     ``aubisque_func.sdc``,                     the constraints of ``constraints/``, at the
                                         ``aubisque_shift.sdc``,                    release's core period
                                         ``aubisque_bist.sdc``
Abstract of the chip                     ``aubisque.lef``                           the final database
Timing models at slow, typical and fast  ``aubisque_slow_1p08V_125C.lib``,          one corner a session, ``func`` mode
                                         ``aubisque_typ_1p20V_25C.lib``,
                                         ``aubisque_fast_1p32V_m40C.lib``
Pinout                                   ``aubisque_pinout.csv``,                   the final DEF
                                         ``aubisque_pinout.rst``
Scan description                         ``aubisque_scan.txt``                      the chains traced in the simulation
                                                                                    netlist
Sign-off figures                         ``runs/signoff.csv``                       the recorded sign-off of each release
Port budgets                             ``runs/port_budgets.rst``                  ``make port-budgets``
=======================================  =========================================  ==========================================

2.3 Differences between the releases
------------------------------------

The table gives what differs between the three releases for the package,
the board, the tester and the host software. Everything else is shared.

=============  ==========================  ==================  ==================  ====================
Concern        Item                        Release 1.2         Release 1.3         Release 1.4
=============  ==========================  ==================  ==================  ====================
Package        die, pads, bond pads,       shared              shared              shared
               pinout
Board          ``clk_core`` pad period     9.708 to 13 ns      8.333 to 13 ns      9.708 to 13 ns
Board          core power on the workload  122.6 mW            142.3 mW            110.9 mW
Board          static drop at the          0.869%, 0.968%      1.02%, 1.13%        0.800%, 0.854%
               workload, VDD and VSS
Test           scan chains                 8 chains, 722 to    8 chains, 722 to    8 chains, 651 to 662
                                           732 flops           732 flops           flops
Test           clock gates                 none                none                29, opened by
                                                                                   ``scan_en`` in shift
Test           memory BIST run             about 283 us        about 255 us        about 283 us
Host software  register map, ``CONFIG``    0x15                0x15                0x15
Host software  workload throughput         17.115 per us       19.938 per us       17.115 per us
Host software  coded stream for one input  shared              shared              shared
=============  ==========================  ==================  ==================  ====================

The ``clk_core`` range is the specification's (section 2.1). Power, drop and
throughput are those of each release's recorded sign-off, the chain lengths
those of its final layout, and the BIST run times the estimates of sections
7.2 and 9. Software cannot tell the releases apart
from the chip, since all three read ``CONFIG`` 0x15. Sections 9 and 10 give
the grade's and release 1.4's figures with their sources.

3. Supplies and pads
====================

The core takes five VDD and five VSS pads, which feed a core ring on TopMetal1
and TopMetal2. The I/O ring takes three IOVDD and three IOVSS pads. The table
gives the supply pads by side, with their positions in the pad order of
``doc/pads.csv`` (counted from 0 on each side).

=====  ===============================  =============================  =================
Side   Core supply (position)           I/O supply (position)          Signal pads
=====  ===============================  =============================  =================
West   VDD (5), VSS (6)                 IOVDD (4), IOVSS (7)           12, input port
East   VDD (5), VSS (6)                 IOVDD (4), IOVSS (7)           11, output port
North  VDD (9), VSS (10)                none                           19, APB
South  VDD (9, 15), VSS (12, 18)        IOVDD (8), IOVSS (19)          19, APB read data,
                                                                       clocks, resets, test
=====  ===============================  =============================  =================

Every signal pad is a 3.3 V cell of the kit: inputs are ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``. The signal ports by side are listed in the
interface document, section 1.

4. Power
========

Power is taken on the bench's workload run, which codes at the full rate,
with the SRAMs' Liberty power, at the typical corner. The drop is static,
with each rail fed at its five pads. The table gives each release's figures
from its recorded sign-off (``runs/signoff.csv`` for the power, the
release's record for the drop).

=======  ============  ====================  ================  =============================
Release  Power on the  Drop at the           Drop at 1.25      Record
         workload      workload, VDD and     times the
                       VSS                   workload
=======  ============  ====================  ================  =============================
1.0      125.4 mW      0.99%, 0.99% (11.9    1.24%, 1.24%      ``runs/signoff_release.rst``
                       mV)
1.2      122.6 mW      0.869%, 0.968%        1.09%, 1.21%      ``runs/release_1p2.rst``,
                                                               section 7
1.3      142.3 mW      1.02%, 1.13%          1.28%, 1.41%      ``runs/release_1p3.rst``,
                                                               section 6
1.4      110.9 mW      0.800%, 0.854%        1.00%, 1.07%      ``runs/release_1p4.rst``,
                                                               section 7.1
=======  ============  ====================  ================  =============================

The limit is 2% (24 mV) at 1.25 times full-load power. The drop at 1.25
times the workload is the measured drop scaled by 1.25, since a static drop
grows with the current; it was not run as an analysis of its own. The
process-monitor placeholder's power is its Liberty estimate.

5. Clocks and resets
====================

The three clocks are asynchronous to each other and enter on their own pads.

=============  ==============  ==========================================
Clock          Period          Drives
=============  ==============  ==========================================
``clk_core``   9.708 to 13 ns  coding core, FIFO core sides, memory BIST
``clk_if``     20 ns           input and output ports, FIFO port sides
``pclk``       40 ns           APB registers, process-monitor counter
=============  ==============  ==========================================

Each domain has an active-low reset pad. All three clocks must run while any
reset is asserted, and every reset must be held low for at least 200 ns. The
table gives the longest sequence that each reset must clear (specification,
section 2.2).

===============  ==============================================================
Reset            Sequence while asserted
===============  ==============================================================
``rst_core_n``   up to three ``clk_if`` edges close the ports, up to three
                 ``clk_core`` edges later the core is reset, then three edges of
                 each clock settle the clears (179 ns)
``rst_if_n``     the ports close at once, then the core is reset as for
                 ``rst_core_n``
``presetn``      three ``pclk`` and three ``clk_core`` edges (149 ns)
===============  ==============================================================

The test pins (``test_mode``, ``scan_en``, ``mbist_en``) must change only
while every reset is asserted.

6. Port timing
==============

The interface and APB ports are system-synchronous and timed against the
clock pads. Outputs are specified into a board load of 10 pF. The table gives
the specification's budgets, from the interface document, section 2.

==================================================  ==========  ========  ========
Ports                                               Clock       Min (ns)  Max (ns)
==================================================  ==========  ========  ========
``in_*``, ``out_ready`` valid after the edge        ``clk_if``  2.0       9.0
``in_ready``, ``out_*`` clock-to-out into 10 pF     ``clk_if``  0.0       12.0
APB inputs valid after the edge                     ``pclk``    0.0       18.0
``prdata``, ``pready``, ``pslverr`` clock-to-out    ``pclk``    0.0       20.0
``in_data`` scan-in and ``scan_en`` in shift        50 ns       2.0       9.0
``out_data`` scan-out clock-to-out in shift         50 ns       0.0       12.0
==================================================  ==========  ========  ========

The 16 mA output cell takes about 4.2 ns into 10 pF, which leaves 7.8 ns of
the 12 ns clock-to-out for the core. The worst slack of each group in every
release, at the slow and the fast corner with sign-off's parasitics, is
given in ``runs/port_budgets.rst``.

7. Test modes
=============

7.1 Scan
--------

Scan is selected with ``test_mode`` = 1 and uses eight chains. Chain ``k``
is loaded on ``in_data[k]`` and unloaded on ``out_data[k]``. ``scan_en`` = 1
shifts and ``scan_en`` = 0 captures. All three clock pads run at 50 ns (20 MHz)
in shift. The resets then come straight from their pads, and the ports stay
closed (``in_ready`` and ``out_valid`` low). A capture cycle pulses one clock
pad at a time; capture with clocks pulsed together is not timed.

====================  ==============  ==============  ==============  ==============
Item                  Release 1.0     Release 1.2     Release 1.3     Release 1.4
====================  ==============  ==============  ==============  ==============
Scan flops per chain  721, 722, 723,  722, 722, 722,  722, 722, 722,  651, 651, 651,
                      724, 721, 724,  723, 728, 722,  722, 729, 722,  651, 656, 653,
                      725, 732        723, 732        723, 732        652, 662
Lockup latches        9               9               9               9
Spare flops           106, outside    103, outside    104, outside    102, outside
                      the chains      the chains      the chains      the chains
====================  ==============  ==============  ==============  ==============

The chain lengths are read from each final layout's scan chain file, which
the scan shift simulation on the final netlist also reads; the layouts are
those that ``make signoff`` rebuilt from a clean clone of ``2ef9d6c``
(``runs/handoff.rst``, section 1).

7.2 Memory BIST
---------------

BIST runs with ``mbist_en`` = 1 and ``test_mode`` = 0. ``mbist_en`` must be
high when the resets are released. ``mbist_done`` rises when the test ends,
with ``mbist_fail`` high if any memory failed, and both then hold until the
next reset. The result of each memory is readable over APB.

==========  =================  ===================================================
Address     Register           Contents
==========  =================  ===================================================
0x03        ``STATUS``         bit 1 ``mbist_done``, bit 2 ``mbist_fail``
0x06        ``MBIST_RESULT0``  fail bits of memories 0 to 7
0x07        ``MBIST_RESULT1``  bit 0, fail bit of memory 8
==========  =================  ===================================================

Memory 0 is ``u_fifo_in``, 1 to 5 are ``u_model0`` to ``u_model4``, 6 and 7 are
``u_weight0`` and ``u_weight1``, and 8 is ``u_fifo_out``.

The run time was counted from the controller's sequence. It is given in
``clk_core`` cycles after the core leaves reset.

=================================================  ================
Step                                               Cycles
=================================================  ================
``mbist_en`` synchronizer and start                3
Settle and enter                                   24
March C-, two directions of 1,024 addresses        20,480
Leave                                              16
Functional-port pass, 8 phases                     8 x 1,078 to 1,080
Finish                                             16
Total                                              about 29,170
=================================================  ================

Each of the eight phases of the functional-port pass waits for the
``clk_if`` sequencer of one FIFO. That sequencer sweeps its 512 words at 20 ns
and answers through two synchronizers, which sets the phase at 1,078 to 1,080
cycles. The total of about 29,170 cycles (283 us) agrees with the interface
document's 29,200. The bench's ``mbist`` run of the recorded sign-off (seed
10) ended in ``BENCH PASS`` with ``mbist_done`` high inside its limit of
60,000 cycles. Its whole run took 34,458 ``clk_core`` cycles, BIST included,
which bounds the BIST from above. The bench does not print the BIST's own
cycle count.

8. Process-monitor keep-out
===========================

8.1 Placeholder
---------------

The northeast corner of the core is kept out for a process monitor, which
the test team delivers. The layout holds a placeholder of cell
``aubisque_procmon`` (instance ``u_procmon``) there, 723.84 um by 725.76 um,
with two signal pins on Metal2 at its south edge and Metal5 supply combs.

===========  =========  =========================================  ======================
Pin          Direction  Use                                        Antenna (LEF)
===========  =========  =========================================  ======================
``enable``   in         ``CTRL`` bit 0, from a ``pclk`` register   ANTENNAGATEAREA 0.06
                                                                   um2, Metal2
``osc_out``  out        counted over 1,024 ``pclk`` cycles into    ANTENNADIFFAREA 0.4
                        ``PROCMON_LO`` and ``PROCMON_HI``          um2, Metal2
``VDD``      supply     core VDD, Metal5                           none
``VSS``      supply     core VSS, Metal5                           none
===========  =========  =========================================  ======================

The abstract obstructs every routing layer from Metal1 to Metal5 with the vias
between them, so nothing is routed over the keep-out. The placeholder GDS
holds fill from Activ to Metal5, so the density checks pass over the corner.
Its power is the Liberty estimate of a stopped monitor (5 nW typical, 60 nW at
the slow corner), which sign-off counts as the placeholder's power.

8.2 Antenna protection
----------------------

The placeholder holds no transistors, so the antenna check cannot see the
gates that the real monitor will present. Every input pin that the core
drives, which is ``enable``, therefore gets an ``sg13g2_antennanp`` diode
placed in the core beside the pin. The placeholder's LEF states
ANTENNAGATEAREA 0.06 um2 on Metal2 for ``enable``, the smallest gate area
the real monitor may present, and ANTENNADIFFAREA 0.4 um2 for ``osc_out``.

8.3 Replacement
---------------

The real monitor replaces the placeholder with the same cell name, pins,
outline and supply pins, so the layout needs no change. The test team
delivers its LEF, GDS, Liberty and netlist and checks them against the
placeholder's. Its enable gate area must be at least the 0.06 um2 stated
above.

9. The 120 MHz grade
====================

Release 1.3 is a second grade of the chip with the core clock at 120 MHz.
Die, pads, bond pads, pinout, supplies, port timing, test modes and the
reset rules above are those of release 1.2, so the package and the board
are shared by both grades. Its registers read as release 1.2's, ``CONFIG``
0x15 included, so software cannot tell the two grades apart from the chip.
The table gives the figures that differ, from the grade's recorded sign-off
(``runs/release_1p3.rst``, section 7).

==========================================  ======================  ======================
Figure                                      Releases 1.0 to 1.2     Release 1.3
==========================================  ======================  ======================
``clk_core`` period (slow corner)           9.708 ns (103 MHz)      8.333 ns (120 MHz)
Sustained rate, unbounded blocks            17.17 M qualities/s     20.00 M qualities/s
Workload throughput (two blocks of 15,000)  17.115 per us           19.938 per us
Power on the workload                       122.6 mW (1.2)          142.3 mW
Static drop at the workload, VDD and VSS    0.869%, 0.968% (1.2)    1.02%, 1.13%
Static drop at 1.25 times the workload      1.09%, 1.21% (1.2)      1.28%, 1.41%
Memory BIST run (estimate)                  about 283 us            about 255 us
==========================================  ======================  ======================

The grade needs blocks of 8,711 qualities or more for 19.8 M qualities/s,
since the model clear between blocks takes about 530 ``clk_core`` cycles
(specification, section 20.1). The ``clk_core`` pad must be driven at a
period of 8.333 to 13 ns, and the interface and APB clocks stay at 20 ns and
40 ns. The grade is signed off at 8.333 ns alone.

10. Release 1.4
===============

Release 1.4 is release 1.1's function with clock gates, laid out on release
1.2's die, pads, bond pads and pinout. Supplies, port timing, the reset
rules and the register map are release 1.2's, and ``CONFIG`` reads 0x15, so
package, board and host software stay as they are. Its sign-off ends
SIGNOFF OPEN on the mutant bar, so it is not signed off (section 2.1). The
table gives the figures that differ, from the release's recorded sign-off
(``runs/release_1p4.rst``, section 7).

==========================================  ======================  ======================
Figure                                      Release 1.2             Release 1.4
==========================================  ======================  ======================
Power on the workload                       122.6 mW                110.9 mW
Static drop at the workload, VDD and VSS    0.869%, 0.968%          0.800%, 0.854%
Static drop at 1.25 times the workload      1.09%, 1.21%            1.00%, 1.07%
Clock gates                                 none                    29, on ``clk_core``
Flops                                       5,794                   5,227
==========================================  ======================  ======================

For test, these differ from release 1.2:

- Every gate's test enable is ``scan_en``, so shift clocks every flop of the
  chains. In capture (``scan_en`` low) a gate follows its functional enable,
  so a pattern that expects a gated register to load must also set its
  enable through the chains.
- The chains are 651 to 662 flops long (722 to 732 in release 1.2), and a
  chain passes between gated and free flops of one clock without a lockup
  latch.
- Memory BIST opens the BIST registers' gates for the whole run. The run's
  length and its results read as in release 1.2.
- The SRAMs' mask pins are tied high, as their BIST mask pins were, so no
  pattern reaches them.
- The scan, BIST and bench runs of the release pass on its final netlist
  (record, section 7).

11. Open items
==============

The items below concern integration. The README lists every open item of
every release with its figure and cause.

- Release 1.4 is not signed off: its testbench catches 25 of 30 mutants of
  the draw over all modules against a bar of 26 (``signoff/pending``).
- The process monitor's power, timing and abstract are the placeholder's
  until the real cell lands under the same name.
- Software cannot tell releases 1.2, 1.3 and 1.4 apart from the chip, since
  all three read ``CONFIG`` 0x15.
- Releases 1.0 to 1.3 pass the mutant bars with four surviving mutants in
  all modules and five in control logic, for which no test that the pins
  can show exists within the specification; their proofs are recorded in
  ``runs/mutants.rst``, and only one is proved equivalent.
