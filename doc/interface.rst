.. ===========================================================================
.. interface.rst : Aubisque ports, protocols and registers
.. ===========================================================================

=======================================
Aubisque interface: ports and registers
=======================================

1. Ports
========

Aubisque has 61 signal pads and 16 supply pads. All signal pads are 3.3 V
I/O cells of the kit with the core at 1.2 V. The table lists the signal ports
by side.

==================  =====  =====  ============  =============================================
Port                Dir    Side   Clock         Function
==================  =====  =====  ============  =============================================
``in_data[7:0]``    in     west   ``clk_if``    raw Phred quality; scan-in of chains 0 to 7
``in_sor``          in     west   ``clk_if``    first quality of a read
``in_eob``          in     west   ``clk_if``    last quality of a block
``in_valid``        in     west   ``clk_if``    input transfer request
``in_ready``        out    west   ``clk_if``    input transfer accepted
``out_data[7:0]``   out    east   ``clk_if``    coded byte; scan-out of chains 0 to 7
``out_last``        out    east   ``clk_if``    last byte of a block
``out_valid``       out    east   ``clk_if``    output byte valid
``out_ready``       in     east   ``clk_if``    host takes the byte
``paddr[5:0]``      in     north  ``pclk``      APB address
``psel``            in     north  ``pclk``      APB select
``penable``         in     north  ``pclk``      APB enable
``pwrite``          in     north  ``pclk``      APB write
``pwdata[7:0]``     in     north  ``pclk``      APB write data
``pready``          out    north  ``pclk``      APB ready
``pslverr``         out    north  ``pclk``      APB error
``prdata[7:0]``     out    south  ``pclk``      APB read data
``clk_core``        in     south                core clock, 103 MHz
``clk_if``          in     south                interface clock, 50 MHz
``pclk``            in     south                APB clock, 25 MHz
``rst_core_n``      in     south  async         core reset, active low
``rst_if_n``        in     south  async         interface reset, active low
``presetn``         in     south  async         APB reset, active low
``test_mode``       in     south  static        scan mode select
``scan_en``         in     south  static/shift  scan shift enable
``mbist_en``        in     south  static        memory BIST start
``mbist_done``      out    south  ``clk_core``  BIST finished
``mbist_fail``      out    south  ``clk_core``  BIST found a fault
==================  =====  =====  ============  =============================================

The supply pads are five VDD and five VSS for the core and three IOVDD and three
IOVSS for the I/O ring. West and east each hold one of every kind, north one VDD
and one VSS, and south two VDD, two VSS, one IOVDD and one IOVSS.

2. Port timing
==============

The interface and APB ports are system-synchronous, timed against the clock
pads. The budgets below are the specification's.

===================================================  ==========  ========  ========
Ports                                                Clock       Min (ns)  Max (ns)
===================================================  ==========  ========  ========
``in_*``, ``out_ready`` inputs valid after the edge  ``clk_if``  2.0       9.0
``in_ready``, ``out_*`` clock-to-out into 10 pF      ``clk_if``  0.0       12.0
APB inputs valid after the edge                      ``pclk``    0.0       18.0
``prdata``, ``pready``, ``pslverr`` clock-to-out     ``pclk``    0.0       20.0
``in_data`` scan-in, ``scan_en`` (shift)             all, 50 ns  2.0       9.0
``out_data`` scan-out clock-to-out (shift)           all, 50 ns  0.0       12.0
===================================================  ==========  ========  ========

3. Protocols
============

3.1 Input port
--------------

A symbol is transferred at a rising ``clk_if`` edge at which ``in_valid`` and
``in_ready`` are both high. ``in_data``, ``in_sor`` and ``in_eob`` must be stable
while ``in_valid`` is high and the transfer has not happened. ``in_valid`` may
fall before the transfer, and the symbol is then not taken. ``in_ready`` is a
register output. It is high when the input FIFO has room for one more symbol,
and low in reset, in ``bist`` mode and in ``test_mode``. The host may assert
``in_valid`` without waiting for ``in_ready``.

Symbols are coded in the order transferred. The first symbol after reset, and
the first after every block end, starts new contexts whatever its ``in_sor``
says. A symbol with ``in_eob`` ends its block. Values above 63 are coded as 63
(specification, section 3).

3.2 Output port
---------------

A byte is transferred at a rising ``clk_if`` edge at which ``out_valid`` and
``out_ready`` are both high. ``out_data`` and ``out_last`` are stable while
``out_valid`` is high and ``out_ready`` low. ``out_valid`` stays high until the
byte is taken or a reset closes the port. Bytes leave in the order of the
block's byte stream, and ``out_last`` is high with the last byte of each block.
With ``out_ready`` held high the port sends one byte every ``clk_if`` cycle. The
host may hold ``out_ready`` low for any time. The core then stops admitting
symbols once the byte credit is used up, and no coded byte is lost or
overwritten (specification, section 11).

3.3 APB
-------

The slave follows the APB protocol with 8-bit data. Every access takes exactly
one wait state: ``pready`` is low in the first cycle with ``psel`` and
``penable`` high, and high in the second. ``prdata`` and ``pslverr`` are valid
while ``pready`` is high. While the APB logic is in reset ``pready`` stays low,
so an access started in reset, or in the first cycles after ``presetn`` rises,
is extended until the logic is ready. ``presetn`` puts the APB logic into
reset at once. In ``func`` and ``bist`` the APB logic leaves reset within three
``pclk`` edges after ``presetn`` rises, and in ``test_mode`` at once.

The slave samples ``paddr``, ``pwrite`` and ``pwdata`` only in the wait state,
the last cycle with ``psel`` and ``penable`` high and ``pready`` low. A write
takes effect at the rising ``pclk`` edge that ends the wait state, which is the
edge at which ``pready`` rises. This is one edge before the edge that completes
the transfer (``psel``, ``penable`` and ``pready`` high), so the register holds
the new value in the cycle in which ``pready`` is high. A read samples its
register at the same edge, and ``prdata`` returns the value held in the wait
state. A read in the access after a write therefore returns the written value.
Releases 1.0, 1.1 and 1.2 have the same access timing.

3.4 Latency
-----------

The table gives the delays that a testbench can rely on.

==============================================================  =================================
Event                                                           Bound
==============================================================  =================================
reset released to ``in_ready`` high (FIFO empty)                at most 10 ``clk_if`` cycles
reset released to first symbol coded                            model clear, 512 ``clk_core``
                                                                cycles, plus 40 cycles
last read of a block to first read of the next                  about 530 ``clk_core`` cycles
a status change in the core to its APB register                 at most 12 ``pclk`` cycles
==============================================================  =================================

4. Registers
============

The APB registers are 8 bits wide at byte addresses ``paddr[5:0]``. Reset
values apply after ``presetn``. Status mirrors follow the core with the latency
of 3.4.

=======  =================  ======  =======  ===================================================
Address  Name               Access  Reset    Contents
=======  =================  ======  =======  ===================================================
0x00     ``ID``             RO      0x51     design identifier
0x01     ``CONFIG``         RO      0x15     bits 7:4 revision (4.1), bits 3:0 number of models (``MODELS``)
0x02     ``CTRL``           RW      0x00     bit 0 process-monitor enable
0x03     ``STATUS``         RW1C    0x00     bit 0 ``clamp``, bit 1 ``mbist_done``,
                                             bit 2 ``mbist_fail``
0x04     ``CLAMP_COUNT``    RO      0x00     symbols clamped since core reset, saturates at 255
0x05     ``BLOCK_COUNT``    RO      0x00     blocks completed since core reset, wraps; a block
                                             counts once its last word is written to the
                                             output FIFO, so with ``out_ready`` low the
                                             count rises while its bytes still wait there
0x06     ``MBIST_RESULT0``  RO      0x00     fail bit of memories 0 to 7
0x07     ``MBIST_RESULT1``  RO      0x00     bit 0 fail bit of memory 8
0x08     ``PROCMON_LO``     RO      0x00     process-monitor count bits 7:0
0x09     ``PROCMON_HI``     RO      0x00     count bits 15:8, latched by the read of 0x08
=======  =================  ======  =======  ===================================================

Bits that the table does not list read 0, and writes to them are ignored.

Memories are numbered 0 ``u_fifo_in``, 1 to 5 ``u_model0`` to ``u_model4``, 6
``u_weight0``, 7 ``u_weight1`` and 8 ``u_fifo_out``. With four models, bit 5 of
``MBIST_RESULT0`` reads 0.

``STATUS.clamp`` is set by every clamp event that the core takes after the
first snapshot that follows the release of ``presetn``, including every event
after ``CLAMP_COUNT`` has saturated at 255, and is cleared by writing 1 to bit
0. The core notes in a clamp-seen bit whether it took a clamp event between
two snapshots; the bit travels with the snapshot, and the flag is set when the
snapshot that carries it is loaded into the mirror, within the latency of 3.4.
A clamp event in the ``clk_core`` cycle in which a snapshot is taken belongs to
the next snapshot. Neither a core reset, which returns ``CLAMP_COUNT`` to 0,
nor ``presetn``, after which the mirror reloads, sets the flag; a clamp event
taken before a core reset still sets it once the snapshot that follows the
event is mirrored. Clamps that happen while ``presetn`` is asserted, or before
the first snapshot after its release, are counted in ``CLAMP_COUNT`` but not
flagged. The first snapshot is taken between 80 ns and 200 ns after ``presetn``
rises, so a clamp taken less than 80 ns after the release is never flagged and
one taken 200 ns or more after it always is. ``presetn`` clears the flag and
drops any clamp event that has not yet been mirrored. The flag rises at a
``pclk`` edge, and a read whose wait state follows that edge returns it. A
clearing write acts at the edge that ends its wait state (3.3). A clamp event
that sets the flag at that same edge wins over the write, so the flag stays 1
and the event is kept (section 5). Release 1.0 sets the flag on fewer events
(4.1), but decides a set and a clearing write at the same edge in the same way.

Bits 1 and 2 of ``STATUS`` mirror the BIST pins, and a write leaves them
unchanged. ``STATUS.clamp`` is therefore the only bit that both the core and a
write can change. The process monitor counts the rising edges of its
oscillator output over windows of 1,024 ``pclk`` cycles while ``CTRL`` bit 0 is
1, and the registers hold the count of the last complete window. A window
starts at the write that sets ``CTRL`` bit 0, so the first count is readable
about 1,026 ``pclk`` cycles after that write. The count is exact for
oscillator outputs slower than half the ``pclk`` rate (12.5 MHz).

Addresses 0x0A to 0x3F are not mapped. An access there completes with
``pslverr`` high and ``prdata`` 0x00, and a write there changes nothing. A
write to a read-only register is ignored and completes without error.

4.1 Revisions
-------------

``CONFIG`` bits 7:4 give the revision of the design, so that a host can tell
the releases apart. ``ID`` is 0x51 in every release. The reset values of the
table above are those of releases 1.1 and 1.2 with five models. With four models
``CONFIG`` reads 0x14 in releases 1.1 and 1.2 and 0x04 in release 1.0.

=======  ==========  ================================================================
Release  ``CONFIG``  ``STATUS.clamp``
=======  ==========  ================================================================
1.0      0x05        set only when the mirrored ``CLAMP_COUNT`` rises between two
                     snapshots with no core reset between them: clamps after the
                     count has saturated at 255 are not flagged, and neither are
                     the clamps of a snapshot interval that holds a core reset
1.1      0x15        set by every clamp event taken after the first snapshot that
                     follows ``presetn``, as described above
1.2      0x15        as in release 1.1
=======  ==========  ================================================================

Release 1.1 differs from release 1.0 in these two registers only. It is a
metal-only change of the release 1.0 layout, built from spare cells (see the
specification, section 18). Release 1.2 has the logic and registers of release
1.1 and is laid out again on all layers, on the same die with the same pads and
pinout.

5. Order of events on one resource
==================================

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

================================================  =========================================================
Requests that meet                                Outcome
================================================  =========================================================
Write 1 to ``STATUS.clamp`` whose wait state      The flag stays set and the event is kept, because the
ends at the ``pclk`` edge at which a clamp event  set wins. The write clears only events set at earlier
sets the flag                                     edges. An event at the next edge sets the flag again.
Read of ``PROCMON_LO`` in the cycle in which a    The read returns the old window's low byte, and the
window ends                                       shadow holds the old window's high byte.
Read of a mirror while the core changes it        The order is free. The value is one of the snapshots
                                                  taken within the latency of 3.4.
Write of a counter word and the next symbol's     The read is forwarded the written word (specification,
read of it on the same ``clk_core`` edge          section 10).
Symbols arriving during the model clear           They are held in the input FIFO and coded after the
                                                  clear.
``in_valid`` at the edge at which the port        The symbol is transferred, since ``in_ready`` is still
closes for a reset                                high at that edge, and is lost with the block.
                                                  ``in_ready`` is low from that edge on.
A reset during a block                            The block is lost. Bytes of it already in the output
                                                  FIFO are discarded with the FIFO, and ``out_last`` of
                                                  that block may never be seen.
================================================  =========================================================

6. Resets and modes
===================

Each reset must be held low for at least 200 ns, with all three clocks running
(specification, section 2.2). The table gives what each reset alone does at the
ports.

===============  ======================================  ========================  ==================
Reset            Input and output ports                  Coding                    APB
===============  ======================================  ========================  ==================
``rst_core_n``   closed at a ``clk_if`` edge, then the   block lost, models        unchanged; mirrors
                 FIFOs are emptied                       cleared after release     return to 0
``rst_if_n``     closed at once, FIFOs emptied           block lost, models        unchanged; mirrors
                                                         cleared after release     return to 0
``presetn``      unchanged                               continues                 registers reset,
                                                                                   ``pready`` low
===============  ======================================  ========================  ==================

``mbist_en`` starts the memory BIST after reset is released. The ports stay
closed (``in_ready`` and ``out_valid`` low) in ``bist`` mode and in
``test_mode``, and ``mbist_done`` rises when the test ends, with
``mbist_fail`` high if any memory failed. The BIST takes about 29,200
``clk_core`` cycles and less than 60,000. ``test_mode`` selects scan, with the resets taken straight
from their pads and ``out_data`` driven by the chain tails.
