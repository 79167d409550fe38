.. ===========================================================================
.. integration.rst : Aubisque notes for package, board and test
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
These notes collect what the package, the board and the tester need.

2. Supplies and pads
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

3. Power
========

The figures below come from the recorded sign-off of release 1.0
(``runs/signoff_release.rst``, with its figures in ``runs/signoff.csv``). Power
is taken on the bench's workload run, which codes at the full rate, with the
SRAMs' Liberty power. The drop is static, with each rail fed at its five pads.

======  ==========================  ======================  ======================
Rail    Drop at the workload        Drop at 1.25 times      Limit at 1.25 times
                                    the workload
======  ==========================  ======================  ======================
VDD     0.99% (11.9 mV)             1.24% (14.9 mV)         2% (24 mV)
VSS     0.99% (11.9 mV)             1.24% (14.9 mV)         2% (24 mV)
======  ==========================  ======================  ======================

Power on the workload is 125.4 mW, against 130 mW planned at full load. The
drop at 1.25 times the workload is the measured drop scaled by 1.25, since a
static drop grows with the current; it was not run as an analysis of its own.
The process-monitor placeholder's power is its Liberty estimate.

4. Clocks and resets
====================

The three clocks are asynchronous to each other and enter on their own pads.

=============  ===========  ==========================================
Clock          Period       Drives
=============  ===========  ==========================================
``clk_core``   9.708 ns     coding core, FIFO core sides, memory BIST
``clk_if``     20 ns        input and output ports, FIFO port sides
``pclk``       40 ns        APB registers, process-monitor counter
=============  ===========  ==========================================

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

5. Port timing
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
the 12 ns clock-to-out for the core.

6. Test modes
=============

6.1 Scan
--------

Scan is selected with ``test_mode`` = 1 and uses eight chains. Chain ``k``
is loaded on ``in_data[k]`` and unloaded on ``out_data[k]``. ``scan_en`` = 1
shifts and ``scan_en`` = 0 captures. All three clock pads run at 50 ns (20 MHz)
in shift. The resets then come straight from their pads, and the ports stay
closed (``in_ready`` and ``out_valid`` low).

======================  ==================================================
Item                    Release 1.0
======================  ==================================================
Scan flops per chain    721, 722, 723, 724, 721, 724, 725, 732
Lockup latches          9
Spare flops             106, outside the chains
======================  ==================================================

6.2 Memory BIST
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

7. Process-monitor keep-out
===========================

7.1 Placeholder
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

7.2 Antenna protection
----------------------

The placeholder holds no transistors, so the antenna check cannot see the
gates that the real monitor will present. Every input pin that the core
drives, which is ``enable``, therefore gets an ``sg13g2_antennanp`` diode
placed in the core beside the pin. The placeholder's LEF states
ANTENNAGATEAREA 0.06 um2 on Metal2 for ``enable``, the smallest gate area
the real monitor may present, and ANTENNADIFFAREA 0.4 um2 for ``osc_out``.

7.3 Replacement
---------------

The real monitor replaces the placeholder with the same cell name, pins,
outline and supply pins, so the layout needs no change. The test team
delivers its LEF, GDS, Liberty and netlist and checks them against the
placeholder's. Its enable gate area must be at least the 0.06 um2 stated
above.

8. The 120 MHz grade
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
Static drop at 1.25 times the workload      1.09%, 1.21% (1.2)      1.27%, 1.41%
Memory BIST run (estimate)                  about 283 us            about 255 us
==========================================  ======================  ======================

The grade needs blocks of 8,711 qualities or more for 19.8 M qualities/s,
since the model clear between blocks takes about 530 ``clk_core`` cycles
(specification, section 20.1). The ``clk_core`` pad must be driven at 8.333
ns or slower, and the interface and APB clocks stay at 20 ns and 40 ns. The
grade is signed off at 8.333 ns alone.

9. Release 1.4
==============

Release 1.4 is release 1.1's function with clock gates, laid out on release
1.2's die, pads, bond pads and pinout. Supplies, port timing, the reset
rules and the register map are release 1.2's, and ``CONFIG`` reads 0x15, so
package, board and host software stay as they are. The table gives the
figures that differ, from the release's recorded sign-off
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

10. Open items
==============

The items below are open at release 1.0.

- The process monitor's power, timing and abstract are the placeholder's
  until the real cell lands under the same name.
- The worst hold slack is +75 ps, under the 100 ps aimed at, at SRAM pins at
  the fast corner (``runs/hold_margins.rst``).
- Four surviving mutants in all modules and five in control logic have no test
  that the pins can show within the specification; their proofs are recorded
  in ``runs/mutants.rst``, and only one is proved equivalent.
