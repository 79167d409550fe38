.. ===========================================================================
.. specification.rst : Aubisque quality-score encoder specification
.. ===========================================================================

=============================================
Aubisque quality-score encoder: specification
=============================================

1. Design
=========

Aubisque is a quality-score encoder on one IHP SG13G2 die. The instrument
computer streams base-call quality strings into the chip and reads the coded
stream back, and decoding is done in host software. Quality symbols arrive on
a valid/ready input port clocked by ``clk_if``, cross into the core clock
``clk_core`` through a 512-word input FIFO, and are coded as six binary
decisions each. Five adaptive models and a logistic mixer predict every
decision, and a binary arithmetic coder turns the decisions into bytes. The
bytes leave through a 512-word output FIFO and a valid/ready output port on
``clk_if``. Control and status sit behind an 8-bit APB slave on ``pclk``.

The core codes one decision per ``clk_core`` cycle, so one quality every six
cycles (17.17 M qualities/s at 103 MHz). Models and the coder restart at every
block, so that each block decodes on its own.

The arithmetic in sections 4 to 9 is normative. The reference model in
``model/`` implements it, and the RTL must produce the same bytes for every
input.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The three clocks are asynchronous to each other and enter on their own pads.

=============  ==============  =======================================================
Clock          Period          Contents
=============  ==============  =======================================================
``clk_core``   9.708 to 13 ns  context former, models, mixer, coder, packer, FIFO core
                               sides, model clear, memory BIST
``clk_if``     20 ns           input and output port registers, FIFO interface sides,
                               BIST sequencer of the FIFO interface ports
``pclk``       40 ns           APB registers, process-monitor counter
=============  ==============  =======================================================

Timing is signed off at 9.708 ns. Above 13 ns the reset minimum of 2.2 no
longer holds, and above about three ``clk_if`` periods the ``clk_if`` side reads
an output FIFO word before the macro has taken its write.

Every crossing passes a two-flop synchronizer: Gray-coded FIFO pointers, toggle
request/acknowledge handshakes for APB status and control, and the
process-monitor output. The one exception is the read data of each FIFO's
``clk_if`` port into its BIST compare register, ``g_if_seq.bist_dout`` on
``clk_core``, whose compare is masked outside the BIST port pass (section 20.8).

2.2 Resets
----------

Each domain has an active-low reset pad. All three clocks must run while any
reset is asserted. The table gives what each reset alone does.

===============  ===================================================================
Reset            Effect when asserted alone
===============  ===================================================================
``rst_core_n``   The ``clk_if`` side first closes both ports (``in_ready`` and
                 ``out_valid`` low at a ``clk_if`` edge). Only then is the core reset,
                 together with both sides of both FIFOs. The block being coded is
                 lost. After release the core clears the models and then accepts
                 symbols again.
``rst_if_n``     The ports close at once (asynchronous assertion on the host's own
                 reset). Both FIFOs, both sides, and the core are reset as for
                 ``rst_core_n``. The block being coded is lost.
``presetn``      The APB registers and the ``pclk`` halves of the handshakes return
                 to their reset values, and ``pready`` stays low. Coding goes on.
===============  ===================================================================

A reset from another domain reaches the ``clk_if`` registers only through the
``clk_if`` reset synchronizer, for assertion as well as release, so ``in_ready``,
``out_valid``, ``out_last`` and ``out_data`` change only at a ``clk_if`` edge. No
port accepts a transfer while the logic behind it is in reset. ``in_ready`` and
``out_valid`` are low from the ``clk_if`` edge that closes the ports until the
logic behind them has left reset.

Every reset must be held low for at least 200 ns. The longest chain it must
clear is ``rst_core_n``: up to three ``clk_if`` edges (60 ns) to close the ports,
then up to three ``clk_core`` edges (29.1 ns) before the core reset asserts, then
three edges of each clock for the asynchronous clears to settle before release.
That totals 179 ns, or 198 ns at a ``clk_core`` period of 13 ns, which is
rounded up to 200 ns. ``presetn`` needs three ``pclk`` edges plus three
``clk_core`` edges (149 ns, 159 ns at 13 ns) for the handshake halves, so the
same 200 ns covers it.

2.3 Modes
---------

=========  =====================================  ==========================================
Mode       Pins                                   Clocks
=========  =====================================  ==========================================
``func``   ``test_mode`` = 0, ``mbist_en`` = 0    as in 2.1
``shift``  ``test_mode`` = 1, ``scan_en`` = 1     all three clock pads at 50 ns (20 MHz)
``bist``   ``mbist_en`` = 1, ``test_mode`` = 0    as in 2.1, BIST on ``clk_core``
=========  =====================================  ==========================================

Test pins are static within a mode and change only while every reset is
asserted. Scan capture uses ``test_mode`` = 1 with ``scan_en`` = 0.

3. Symbols, reads and blocks
============================

A symbol is one 8-bit raw Phred quality on ``in_data`` with two flags:
``in_sor`` marks the first quality of a read, and ``in_eob`` the last quality of
a block. A block is a run of reads that decodes on its own. A symbol may carry
both flags.

Values above 63 cannot be coded by the six-level tree. Such a value is replaced
by 63 when it is read from the input FIFO, before any context register sees it.
The event increments the saturating counter ``CLAMP_COUNT`` and sets the sticky
flag ``STATUS.clamp``. From release 1.1 every event sets the flag, also once the
count has saturated at 255, while release 1.0 sets it only when the count rises
(the interface document, sections 4 and 4.1, and section 18). In what follows,
``q`` is the symbol after clamping, 0 to 63.

4. Contexts
===========

Four read contexts are kept. They are zero for the first symbol of every read
(``in_sor`` = 1) and for the first symbol after every block end. After coding
symbol ``q`` they are updated as follows.

===========  ====  ==============================================================
Context      Bits  Update after coding ``q``
===========  ====  ==============================================================
``prev2``    6     ``prev1``
``prev1``    6     ``q``
``pos``      8     ``min(pos + 1, 255)``
``delta``    8     ``min(delta + |q - prev1|, 255)``, with ``prev1`` before update
===========  ====  ==============================================================

Each model ``m`` has a 5-bit context ``c[m]``, and the mixer a 5-bit context
``cw``.

=========  ===========================================================
Context    Value (bit fields, most significant first)
=========  ===========================================================
``c[0]``   ``prev1[5:1]``
``c[1]``   ``{prev1[5:3], prev2[5:4]}``
``c[2]``   ``{pos[7:5], prev1[5:4]}``
``c[3]``   ``{delta[7:5], prev1[5:4]}``
``c[4]``   ``{prev2[5:2], prev1 > prev2}``
``cw``     ``{pos[7:6], prev1[5:3]}``
=========  ===========================================================

With ``MODELS`` = 4, model 4 and ``c[4]`` are absent.

5. Decision tree
================

A symbol is coded as six decisions, levels 0 to 5, from its most significant
bit down. At level ``L`` the decision bit and the tree node are::

    bit[L]  = (q >> (5 - L)) & 1
    node[L] = (1 << L) | (q >> (6 - L))        node[0] = 1, node[5] in 32..63

All six nodes of a symbol are known when it is read, so no decision waits for
another.

6. Models and counters
======================

6.1 Index
---------

Each model holds 2,048 16-bit counters in its own 1024x32 SRAM, two counters to
a word. For model ``m`` at level ``L``::

    index = {c[m], node[L]}             11 bits
    word  = {c[m], node[L][5:1]}        10-bit SRAM address
    half  = node[L][0]                  0: bits 15:0, 1: bits 31:16

The two counters of one word are the sibling nodes ``2k`` and ``2k + 1``, which
always lie on one tree level, so the decisions of one symbol never share a
word. Node 0 does not exist, and the low half of the words holding node 1 is
never used.

6.2 Counter
-----------

A counter is ``{p[11:0], n[3:0]}``: ``p`` is the probability that the bit is 1,
in units of 1/4096, and ``n`` counts updates up to 12. The clear value is
``p`` = 2048, ``n`` = 0 (16'h8000), so a cleared word is 32'h8000_8000. After
coding bit ``b``::

    shift = (n >> 1) + 1                         1 to 7
    p'    = b ? p + ((4095 - p) >> shift)
              : p - (p >> shift)
    n'    = min(n + 1, 12)

``p`` stays within 1 to 4095.

7. Mixer
========

7.1 Stretch
-----------

Each model's ``p`` is stretched through a 128-entry table indexed by ``p >> 5``::

    s = STRETCH[p >> 5]
    STRETCH[i] = round(256 * ln(x / (1 - x))),  x = (32 i + 16) / 4096

The entries run from -1419 to 1419 and are signed 12-bit values (units of 1/256).
``model/tables.py`` computes the table, and the generated package
``rtl/qsc_tables_pkg.sv`` holds it for the RTL.

7.2 Weights
-----------

The mixer keeps 192 weight sets of five signed 12-bit weights (units of 1/1024),
one set for each pair of level ``L`` and context ``cw``. A set lies at address
``{L[2:0], cw}`` of both weight SRAMs. The clear value of every weight is 256.

==============  ===============================================================
SRAM            Word layout (most significant first)
==============  ===============================================================
``u_weight0``   ``{w2[7:0], w1[11:0], w0[11:0]}``, cleared to 32'h0010_0100
``u_weight1``   ``{4'b0, w4[11:0], w3[11:0], w2[11:8]}``, cleared to 32'h0100_1001
==============  ===============================================================

With ``MODELS`` = 4, ``w4`` is never used and is stored as 0, so ``u_weight1``
clears to 32'h0000_1001.

7.3 Mixing and quantization
---------------------------

::

    dot   = sum over m of w[m] * s[m]                 signed, 27 bits
    t     = clamp(dot >>> 10, -2047, 2047)            arithmetic shift (floor)
    u     = t + 2048                                  1 to 4095
    p_mix = clamp((SQUASH[u >> 7] * (128 - (u & 127))
                   + SQUASH[(u >> 7) + 1] * (u & 127) + 64) >> 7, 1, 4095)
    p8    = clamp(p_mix >> 4, 1, 255)

``SQUASH[i]`` = round(4096 / (1 + exp((2048 - 128 i) / 256))), limited to 1 to
4095, for ``i`` = 0 to 32::

    1, 2, 4, 6, 10, 17, 27, 45, 74, 120, 194, 311, 488, 747, 1102, 1546, 2048,
    2550, 2994, 3349, 3608, 3785, 3902, 3976, 4022, 4051, 4069, 4079, 4086,
    4090, 4092, 4094, 4095

``p8`` is the probability that the bit is 1, in units of 1/256. Its clamp to 1
to 255 keeps both subranges of the coder non-empty after a long run of one
symbol.

7.4 Weight update
-----------------

::

    err   = (b << 12) - p_mix                                 -4095 to 4095
    w'[m] = clamp(w[m] + ((s[m] * err + 8192) >>> 14), -2047, 2047)

Every weight of the set is updated after every decision.

8. Arithmetic coder
===================

8.1 Range and renormalization
-----------------------------

The coder keeps a 12-bit range ``R`` (2048 to 4095 between decisions), a
low register ``C`` of 21 bits (bit 20 carry, bits 19:12 the byte field, bits
11:0 the fraction), a bit count ``CT`` and one held byte ``B`` with a flag
``held``. A block starts with ``R`` = 4095, ``C`` = 0, ``CT`` = 8 and
``held`` = 0. For each decision with bit ``b`` and ``p8``::

    r1 = (R * p8) >> 8                       8 to 4079
    if b: R = r1
    else: C = C + r1; R = R - r1
    repeat while R < 2048:                   at most 8 times
        R = R << 1; C = C << 1; CT = CT - 1
        if CT == 0: byte_out()

The range update and the whole renormalization close in one ``clk_core``
cycle.

8.2 Byte output and bit stuffing
--------------------------------

A byte that follows an emitted 0xFF carries only seven bits. Its most
significant bit is the carry into the 0xFF, so a carry never travels past the
held byte. ``emit(x)`` appends ``x`` to the block's byte stream::

    byte_out():
        if held and B == 0xFF:
            emit(B); B = C[20:13]; C = C & 0x1FFF; CT = 7
        elif C[20] == 0:
            if held: emit(B)
            B = C[19:12]; C = C & 0xFFF; CT = 8
        else:
            B = B + 1; C = C & 0xFFFFF
            if B == 0xFF:
                emit(B); B = C[20:13]; C = C & 0x1FFF; CT = 7
            else:
                emit(B); B = C[19:12]; C = C & 0xFFF; CT = 8
        held = 1

The first byte of a block is never reached by a carry, because the low end
stays below 1.0. Because ``CT`` can be 1 when a decision shifts eight bits, one
decision can complete two bytes: the first ``byte_out`` emits a 0xFF (the held
byte, or one just completed by a carry) and sets ``CT`` = 7, and the next seven
shifts complete a second byte. A decision emits
at most two bytes, and a symbol at most seven.

8.3 Flush
---------

After the last decision of a block (``in_eob``) the coder flushes::

    C = (C + 2047) & ~0x7FF
    repeat twice:
        C = C << CT; CT = 0; byte_out()
    emit(B)

The value so chosen lies in the final interval. The flush emits at most three
bytes, and the last of them is the block's last byte.

8.4 Decoding
------------

The decoder forms the code value from the block's bytes. A byte that follows
0xFF contributes seven bits: it is placed seven bit positions below the 0xFF,
so its most significant bit adds into the least significant bit of the 0xFF. Bits past the end are zero. Decoding mirrors 8.1 with
``r1`` compared against the code value, and the contexts, counters and weights
follow the encoder's exactly. ``model/`` holds the reference decoder.

9. Output format
================

The packer collects the block's bytes, first byte first, into output FIFO
words of three bytes::

    word = {last, count[1:0], byte2, byte1, byte0}       27 of 32 bits used

Every word but the block's last holds three bytes (``count`` = 3, ``last`` = 0).
The block's last word holds 1 to 3 bytes and has ``last`` = 1, and its unused
byte fields are zero. The output port
sends ``byte0`` first and asserts ``out_last`` with the last byte of the block.
Bytes of one block are never packed with those of the next.

10. Pipeline and forwarding
===========================

The decision for symbol ``s`` at level ``L`` enters the pipeline at cycle
``6s + L``, so each level of a symbol is read exactly six cycles after the same
level of the previous symbol, unless the core left a bubble between them. The
edges are counted from the read.

====  ========================================================================
Edge  Stage
====  ========================================================================
-1    indices computed and loaded into the address registers at the SRAM pins
0     read port (B) of each model and weight SRAM samples the address
1     read data captured in registers at the SRAM pins
2     forwarding select, five stretches, weights unpacked
3     five products summed
4     squash, ``p8`` to the coder, error registered
5     weight and counter updates loaded into the write registers at the pins
6     write port (A) samples the write; the next symbol's read of this level
      samples on the same edge
====  ========================================================================

The write of a word and the next read of it can meet on edge 6, where the SRAM
gives no ordering. Forwarding therefore compares word addresses, never counter
indices. Every write carries the whole 32-bit word: the updated counter and its
partner as read after forwarding. At stage 2, whenever a read's word address
equals that of the write sampled on the same edge as the read, the captured word
is replaced by that write's data. The comparison uses the write actually
sampled, so a bubble between symbols is handled. A read that met a write of its
word on the same edge is never used.

11. Output admission
====================

A byte-credit counter in ``clk_core`` guards the output FIFO, whose 512 words
hold 1,536 byte slots. A symbol reserves 7 slots when it starts (its decisions'
worst case), and 12 when it ends a block (7, 3 for the flush and 2 for the
padding of the last word). The core starts a symbol only when the input FIFO
holds one and the credit is at least its reservation. Slots are consumed by each
byte emitted and by the padding of the block's last word, whose unused bytes
count as used. When a symbol's last byte is known, its unused reservation
returns. Three slots return for each word that the host side has read, as seen
through the synchronized read pointer, never when a word is written.

The sum of the credit, the open reservations and the slots consumed but not yet
read never exceeds 1,536, so the FIFO never holds more than 512 words and no
unread word is overwritten, whatever the host's stalls.

12. Model clear and rate
========================

After reset and after the last read of every block, the model clear writes the
clear values of sections 6.2 and 7.2 into all seven loop SRAMs through both
ports, the two halves of each address range in parallel: 512 cycles for the
model SRAMs, of which the weight SRAMs need 128. The last symbol's own updates
are dropped, since the clear overwrites them. The block's remaining decisions
and the flush still reach the coder. The next block starts after the clear, about
530 cycles after the previous block's last read.

A block of ``N`` qualities therefore takes about ``6 N + 530`` cycles. The rate
over whole blocks is given below.

=================  =======================
Block size         Rate (M qualities/s)
=================  =======================
1,500              16.21
5,000              16.87
10,000             17.02
15,000             17.07
unbounded          17.17
=================  =======================

The rate of at least 17 M qualities/s holds for blocks of 10,000 qualities or
more.

13. Test
========

13.1 Scan
---------

Full scan uses eight chains, with scan-in on ``in_data[7:0]`` and scan-out on
``out_data[7:0]``, selected by ``test_mode``. Every flop is a scan cell of the
kind described in *Testarea Sistemelor, 18. Proiectarea generică bazată pe
scan* (generic scan-based design), section 3: a multiplexer in front of the
flop takes the functional input or the scan input, selected by ``scan_en``.
The layout flow swaps each flop for its kit twin with that multiplexer
(``sg13g2_dfrbpq`` for ``sg13g2_sdfrbpq``) after the floorplan, and stitches
the chains after global placement.

The chains are stitched by location. The flops are grouped by clock and, within
a clock, ordered along a space-filling curve over the core, and the order is cut
into eight chains of nearly equal length. Each chain starts on a ``clk_if``
register of the input port next to its scan-in pad. A lockup latch
(``sg13g2_dllrq_1``, open while the clock of the previous flop is low) is
inserted wherever a chain passes from one clock tree to another. The first
stage of every synchronizer is placed directly ahead of its own second stage,
and a chain that would end on a first stage stops the flow. The spare flops are
left out of the chains, and so are the two spare flops that release 1.1 puts to
use (section 18.3). In release 1.2 the two flops that hold the clamp-seen bits
(``clamp_seen`` and ``snapshot.clamp_seen``, on ``clk_core``) are flops of the
synthesized netlist like any other. They are swapped for scan flops and
stitched into the chains by location as described above, and ``scan_en``
drives their multiplexer.

In ``test_mode`` the ``clk_if`` and core resets come straight from their pads
through a kit multiplexer, and the two APB reset synchronizers are bypassed, so
that every reset is a control point held by the tester, as the same document
recommends for clear inputs (sections 2.1 and 2.2). The clocks have no gating
and no internal source, so each tree is driven from its own pad and shift runs
on all three at 50 ns (*Synthèse de haut niveau pour la testabilité en-ligne*,
section 2.3, clock isolation). The ports stay closed in ``test_mode``
(``in_ready`` and ``out_valid`` low, ``in_valid`` and ``out_ready`` ignored).

13.2 SRAM pins
--------------

The SRAM arrays are kept out of scan and are tested by BIST, the memory-array
isolation and BIST techniques listed in *Synthèse de haut niveau pour la
testabilité en-ligne*, section 2.3.1. The logic around them is made observable
with scan cells at the macro pins, as in *Testarea Sistemelor, 18. Proiectarea
generică bazată pe scan*, section 3 (a scan cell on a line gives both its
control and its observation). Every address, data, mask, read and write
enable input of both functional ports and both BIST ports is driven straight
from a register, and every data output is captured straight into a register.
These pin registers are scan flops in the chains. The only logic between a pin
register and its pin is the gate on each of the four memory enables, which
holds the enable low while ``scan_en`` is high (the memory enables are among
the control points that section 2.1 of the same document names), so shift never
reaches an array and capture cycles use the functional ports. ``A_DLY`` and
``B_DLY`` and the BIST byte masks are tied to 1, and the clock pins are driven
from the clock trees.

A register that drives an input pin is observed through the chains, and the
pin itself through the array: BIST writes a word through that pin and reads it
back into a capture register. Memory BIST runs a March C- test on all nine
SRAMs through their BIST ports, writing through one port and reading through
the other and then the reverse. A second, shorter pass runs through the
functional ports and compares the words in the functional capture registers,
so it reaches the functional pins and the macro's internal port select
(``A_BIST_EN`` and ``B_BIST_EN``, which the controller changes between the two
passes). For the ports on ``clk_core``, the controller's address and data are
selected in front of the functional pin registers. The ``clk_if`` ports of the
two FIFOs are tested by a sequencer and comparator of their own on ``clk_if``,
started and answered through a request/acknowledge handshake, because a
broadcast from ``clk_core`` would reach their registers with bits from
different operations. ``mbist_en`` starts BIST after reset. ``mbist_done`` and
``mbist_fail`` are pins, and the result of each memory is readable over APB.

13.3 Testability measures
-------------------------

The observability of the final netlist in ``test_mode`` is checked with the
SCOAP controllability and observability measures of *Digital Testing:
Testability Measures* (slides "SCOAP Measures", "Sequential Measures" and
"Testability Computation"). ``test_mode`` is held at 1, scan flop outputs are
set by shifting and their inputs are seen by shifting out, and an SRAM pin
counts as seen or set through a BIST write and read. A net that no chain, pin
or BIST pass observes fails the check. The exceptions are named in the
check: the port inputs that ``test_mode`` closes and the ``pwdata`` bits that no
register uses. Nets that feed only spare cells, which the measures leave out,
are not judged.

14. Memories
============

All nine SRAMs are two-port macros of the kit, each behind a wrapper that holds
every register at its pins, ties ``A_DLY`` and ``B_DLY`` to 1 and joins the BIST
ports. Port A writes and port B reads in functional use, and the clear writes
through both.

===================  ==================================  ============  ============
Instance             Macro                               Port A clock  Port B clock
===================  ==================================  ============  ============
``u_fifo_in``        RM_IHPSG13_2P_512x32_c2_bm_bist     ``clk_if``    ``clk_core``
``u_model0`` to 4    RM_IHPSG13_2P_1024x32_c2_bm_bist    ``clk_core``  ``clk_core``
``u_weight0``, 1     RM_IHPSG13_2P_256x32_c2_bm_bist     ``clk_core``  ``clk_core``
``u_fifo_out``       RM_IHPSG13_2P_512x32_c2_bm_bist     ``clk_core``  ``clk_if``
===================  ==================================  ============  ============

The input FIFO word holds one symbol: ``{in_eob, in_sor, in_data[7:0]}`` in bits
9:0, with the other bits zero.

15. Clock structure
===================

Each clock has its own tree from its pad. The SRAMs' hold requirement at the
slow corner is about 1.0 ns on data, mask and address pins (0.37 ns at the fast
corner), while a register drives a pin in about 0.35 ns. Each SRAM's clock pins
are therefore fed from a branch of their own that arrives 0.6 to 1.0 ns (slow
corner) before the mean clock of its pin registers. The tree stage sets 0.7 ns
on placement parasitics, and routing adds 0.05 to 0.25 ns (release 1.2 aims
higher and trims the lead after routing, section 19.2). That clears
the input hold and adds the same margin to the read path, which binds: a
1024x32 read takes 7.41 to 7.55 ns at the slow corner, leaving about 1.2 ns of
the 9.708 ns cycle after 0.3 ns of uncertainty and 5% derate.

The 5% derate falls on every part of the two clock paths that they do not
share, which on a branch from the pad is the whole insertion of both, about
0.25 ns at the slow corner. A branch therefore starts on a net of the register
tree above at least half of its pin registers, the net with the most shared
path that still arrives early enough, behind a buffer that keeps the branch's
wire off the tree. Where the lead falls short by less than 0.25 ns, the pin
registers' leaves take a buffer and, for more than 0.15 ns, a delay cell; a
larger shortfall moves the branch to an earlier net, down to the pad. The
``clk_if`` ports of the two FIFOs start at the pad, since their port
registers must stay under the insertion limit below.

Spare flops are placed before the trees are built and join the clock of their
nearest flop, so the trees take them as ordinary sinks. The tree aims its slew
at register pins at 0.15 ns or less.

The interface inputs hold 2.0 ns after the ``clk_if`` pad edge. Less the input
pad's delay, that leaves about 1.8 ns for ``clk_if`` insertion at the port
registers at the slow corner, so the ``clk_if`` tree is kept under 1.8 ns there,
or the interface inputs get delay cells, which cost no setup because the setup
window has about 10 ns to spare. The outputs' 12 ns clock-to-out leaves 7.8 ns
after the 16 mA pad's 4.2 ns into 10 pF.

The APB inputs arrive 18 ns after the ``pclk`` edge and the outputs are required
20 ns before the next one, which leaves 2 ns for a combinational read, so
``prdata``, ``pready`` and ``pslverr`` come from registers and every access takes
one wait state.

16. Floorplan
=============

16.1 Core and die
-----------------

Utilization is the standard-cell area without fill and decap plus the SRAM area,
divided by the core area less the keep-out. The layout tool's own figure counts
the placeholder as macro area over the whole core and reads about 5 points
higher. The macro area is 1.815 mm2 (five 1024x32 at 0.2642 mm2, two 512x32 at
0.1507 mm2 and two 256x32 at 0.0963 mm2), and the standard cells were planned at
0.57 mm2. For a square core of side ``S`` with a keep-out of ``0.1 S^2``::

    0.9 S^2 = (1.815 + 0.57) mm2 / 0.52        S = 2,258 um

The keep-out is a square of side ``S * sqrt(0.1)`` (714 um) at the northeast
corner of the core. On each side the die adds a 60 um gap for the core ring,
the 180 um I/O cells, the 70 um bond pads outside them and 70 um for the seal
ring, 380 um in all, rounded up to the placement grid (393 um). The bond pads
stand 7 um out from their I/O cells into the seal ring's margin, which leaves
26.6 um to the ring's inner edge, and the gap is filled with metal on Metal2 to
TopMetal2 across the bond pad's width. That gives every pad the kit's
recommended exit length of 7 um (rule Pad.fR) with the die unchanged. The core side
was fixed at RTL freeze from the routed layout's cell area (647,164 um2 without
fill and decap), which gives 51.8% at a core of 2,298.24 um. The die is then
3,085 um square (9,517,225 um2), which holds the 25 south pads (25 x 80 um)
with room.

16.2 Macro placement
--------------------

Macros follow the data flow from west to east, with every macro's pins facing
the logic that uses them. All coordinates are derived from ``S`` and the macro
sizes, with 20 um halos and at least 80 um between macros and from the
keep-out.

============================  =====================================  ===========  ==========
Macros                        Place                                  Orientation  Pins face
============================  =====================================  ===========  ==========
``u_model0`` to ``u_model2``  south edge: flush left, centre,        MX           north
                              flush right
``u_model3``, ``u_model4``    north edge: flush left, and west of    R0           south
                              the keep-out
``u_weight0``, ``u_weight1``  centre, side by side, at about 0.44 S  R0           south
``u_fifo_in``                 west edge, at about 0.62 S             R0           south
``u_fifo_out``                east edge, top 80 um below the         R0           south
                              keep-out
============================  =====================================  ===========  ==========

With five models the south row holds three 685.5 um macros in 2,258 um, leaving
two channels of about 100 um. The mixer sits in the band between the weights
and the south row, where five of the seven loop macros face it. Context and
address logic sit in the upper band beside the input FIFO, and the coder and
packer in the east beside the output FIFO.

16.3 Cell count
---------------

The plan estimated about 29,000 cells from synthesis and 31,000 to 33,000
placed instances. Synthesis gives 23,488 cells with the pads. The routed chip
holds 32,986 standard cells without fill and decap, 27,660 of them at
placement. The table gives them by class on the routed database, as counted by
``scripts/cell_classes.py``.

==========================================  ======
Class                                       Cells
==========================================  ======
Logic                                       16,927
Flops (scan flops)                          5,792
Repair buffers                              3,079
Hold buffers                                2,239
Clock tree, SRAM branches included          1,903
Tie cells                                   1,053
Scan-enable tree                            1,014
Spare cells (106 clusters of six)           636
Antenna diodes                              326
Lockup latches and their reset ties         17
==========================================  ======

Four fifths of the hold buffers sit at SRAM inputs, whose hold the clock lead
clears only in part (section 15).

17. Power
=========

Full-load power was planned at 130 mW (seven loop SRAMs at about 12 mW each and
40 mW of logic), about 110 mA from 1.2 V. The specification allows a static drop
of 2% at 1.25 times full-load power, which is 1.6% (19 mV) at the workload's
power on each rail. Standard-cell rails are on Metal1 and join TopMetal1
straps, which run vertically, through via stacks; TopMetal2 straps run
horizontally. Metal5 straps lie only over the SRAMs, where the rows are cut:
they cross the SRAMs' Metal4 supply pins and climb to TopMetal1. A core ring on
TopMetal1 and TopMetal2 takes the five VDD and five VSS pads. Signal routing
uses Metal1 to Metal5. After routing every free site holds decap, and filler
only where decap does not fit.
Spare-cell clusters are placed from the placed flops so that every flop lies
within 150 um (straight line, centre to centre) of one.

18. Release 1.1
===============

Release 1.1 changes the clamp flag and the revision field of ``CONFIG`` (the
interface document, sections 4 and 4.1) as a metal-only change of the routed
release 1.0 layout. Every cell of release 1.0 keeps its master and place, the
base layers and their fill are unchanged, and the new logic is built from the
spare clusters (section 16.3) by new wiring on Metal1 to Metal5. The RTL and the
testbench of release 1.1 are those of release 1.0 with a patch applied.

18.1 Logic
----------

The status path of release 1.0 is unchanged. On ``pclk`` the APB block toggles
a request whenever the synchronized acknowledge equals it (capture), and at the
same edge loads the mirror registers from the snapshot. On ``clk_core`` the
snapshot is taken at the edge where the synchronized request differs from the
acknowledge (a snapshot edge), and the acknowledge follows the request at that
edge. The snapshot holds the counters, the BIST status, a valid bit and
``reset_seen``, which is set when a core reset was asserted since the previous
snapshot edge. ``mirror_valid`` is loaded from the snapshot's valid bit, so the
first capture after ``presetn`` loads an empty snapshot and the second the
first real one. Both halves and the handshake are reset by ``presetn``, the
``clk_core`` half through the APB reset synchronizer in ``clk_core``, and a
core reset leaves them alone.

The clamp event of the core is a symbol read from the input FIFO with a value
above 63: the last prefetch stage of the symbol queue and the range decode of
the FIFO's read data. It is the gate that combines the two, ahead of the
saturation compare of ``CLAMP_COUNT``, so it goes on after the count has
stopped at 255. The core reset asserts at a ``clk_core`` edge through its
synchronizer and lasts at least 200 ns, so ``reset_seen`` is set at the
snapshot edge of any interval in which the count was cleared, and a clamp
event taken in the cycle before the core reset asserts belongs to that
interval. Two
registers are added on ``clk_core`` beside the status snapshot, both reset by
the APB reset in ``clk_core``:

=======================  ==================================================================
Register                 Next state
=======================  ==================================================================
``clamp_seen``           the clamp event at a snapshot edge, else ``clamp_seen`` or the
                         clamp event
``snapshot.clamp_seen``  ``clamp_seen`` at a snapshot edge, else unchanged
=======================  ==================================================================

A snapshot edge is a ``clk_core`` edge at which the snapshot is taken. On
``pclk`` the flag's set term becomes::

    clamp_event = capture and mirror_valid and
                  ((not snapshot.reset_seen and snapshot.clamp_count /= mirror_clamp_count)
                   or snapshot.clamp_seen)

The first term is release 1.0's, which the second contains in every reachable
state. It is kept so that every cell of release 1.0 keeps its function. The new
bit crosses into ``pclk`` with the rest of the snapshot, which holds still from
the snapshot edge until the mirror has loaded it, so the crossing needs no
synchronizer of its own. ``CONFIG`` reads ``{4'd1, MODELS}``.

18.2 Cells
----------

The change takes eight gates and two flops, named by their role below. The
flops' scan multiplexer serves as their load enable, with the snapshot edge on
``SCE``.

=========  =======  ================================================  ====================================
Role       Cell     Inputs                                            Output
=========  =======  ================================================  ====================================
seen       flop     ``SCE`` snapshot edge, ``SCD`` clamp event,       ``clamp_seen``
                    ``D`` seen-or, ``RESET_B`` APB reset
seen-nor   NOR      ``clamp_seen``, clamp event                       not (``clamp_seen`` or event)
seen-or    INV      seen-nor                                          ``clamp_seen`` or event
snapshot   flop     ``SCE`` snapshot edge, ``SCD`` ``clamp_seen``,    ``snapshot.clamp_seen``
                    ``D`` its own output, ``RESET_B`` APB reset
carry      INV      ``snapshot.clamp_seen``                           its complement
qualify    NAND     capture, ``mirror_valid``                         not (capture and ``mirror_valid``)
new-event  NOR      qualify, carry                                    capture, valid and seen
any-event  NOR      release 1.0's set term, new-event                 complement of the set term
set        INV      any-event                                         set term of ``STATUS.clamp``
revision   NAND     ``paddr[5:4,1]`` = 0 and ``paddr[3:2]`` = 0,      low for ``paddr`` 0 and 1, replaces
                    both active high                                  the ``paddr`` = 0 term at bit 4
=========  =======  ================================================  ====================================

Read data bit 4 is the NAND of active-low terms, one for each register whose
bit 4 can be 1, and the revision gate takes the place of the term of address
0 there, so bit 4 reads 1 at addresses 0 and 1. The capture signal,
``mirror_valid``, the snapshot edge, the clamp event, the APB reset in
``clk_core``, the address decodes and release 1.0's set term are existing
nets. Each is tapped on the buffer of its tree that lies nearest to the new
load and has room under the fanout limit of 8. The two flops come from
clusters whose spare flop is already a sink of the ``clk_core`` tree (each
spare flop joined the tree of its nearest flop), chosen by distance to their
taps. The clocks have no gating, and a flop is taken only where its clock pin
traces back to the ``clk_core`` pad through buffers and inverters alone. The gates come from the nearest clusters that still hold a free cell of
their kind. Every cluster keeps its unused cells tied.

18.3 Test
---------

The two flops are not in the scan chains, because their scan multiplexer
carries the load enable and a chain would need a new multiplexer. Scan
therefore leaves untested the stuck-at faults on the two flops' pins and on the
seen-nor and seen-or gates, and in shift and capture the two flops load from
functional nets, so test generation must take them as sources of unknown
values. The faults of the carry and new-event gates and the new inputs of the
any-event gate are then untested too. The revision and qualify gates lie
between scan flops and are tested by scan. The testbench's clamp cases check
the logic of every new cell, but they are simulation cases, not tester
patterns, so the release 1.1 test program has this gap.

The gap is closed in release 1.2 and stays in release 1.1. In release 1.2 the
two flops are ordinary scan flops in the chains (section 13.1), their load
enable is logic in front of the functional input, and the gates of the
clamp-seen logic lie between scan flops, so scan tests them as it tests the
rest of the APB block.

18.4 Wiring
-----------

Only the nets whose pins change are routed again. These are the new nets between
spare cells, the tapped nets that gain a load, the two nets that lose one (the
release 1.0 set term at the flag and the address decode at ``prdata`` bit 4),
and the tie nets of the clusters whose cells are taken. The routing of every
other net stays as it was, and the GDS gets new metal fill around the new
wires. The count of rerouted nets is the change's own target in its sign-off
configuration.

19. Release 1.2
===============

Release 1.2 lays the logic of release 1.1 out again on every layer, on the
same die, pads, bond pads and pinout, so that package, board and host software
stay as they are. The RTL is release 1.1's and ``CONFIG`` reads 0x15. The
layout scripts of release 1.0 are used with a settings file of release 1.2
read after release 1.0's settings, so that the release 1.0 and 1.1 layouts are
rebuilt unchanged. The macro placement, the power grid and the clock structure
of section 15 are kept.

19.1 Placement and routing
--------------------------

The placer keeps the buffers of its own timing repair, so that each of its
timing passes weights the nets of the paths that still fail rather than all
unrepaired ones. Its routing target is lowered to 0.9, because with the default
target the global router's tightest area, south of the gap between the two
weight SRAMs, needed 102 to 105% of what detailed routing can fill while the
placer's own estimate stood at 0.98 of its target. The final global route
must end with at most 10 tracks of overflow and no area over 100%.

19.2 SRAM clock lead
--------------------

The branches, their taps and the register trees are built as section 15
describes. Where a branch's lead falls short, each leaf of its pin registers
takes one delay cell (``sg13g2_buf_1`` or a ``sg13g2_dlygate4sd*`` cell) sized
for the whole shortfall, and a later try resizes that cell, rather than
stacking a buffer on every leaf at each try. A delay cell drives at most five
clock pins, so that the clock slew at a register clock pin stays under the
150 ps of the clock limits at the typical corner: a leaf of more pins is split
among as many delay cells as that needs. Where the nearest delay cell would
leave a branch more than 0.05 ns off its aim, a share of its leaves, in
proportion to the miss, takes the next cell, so the pin registers of one
branch may lie up to one cell step (0.07 to 0.33 ns) apart. The tree stage
aims the lead at 0.9 ns. After detailed routing a trim stage times each
branch on the global routes at the slow corner and brings its lead toward
0.9 ns by resizing the leaf cells, or a share of them, or by resizing or
placing a delay cell ahead of the branch's last buffer, and routes only the
nets of the changed cells again.

The window of section 15 (0.6 to 1.0 ns at the slow corner) bounds each
branch's mean lead as the clock report measures it on the final layout: late
arrivals with the 5% derates, on global-route parasitics. Every lead must end
within it. The spread of single pin registers is left to the timing of every
path in every mode and corner.

19.3 Hold repair
----------------

Hold is repaired on global-route parasitics with a margin of 0.15 ns, which
is 50 ps more than in release 1.0, since these read up to 80 ps more slack at
SRAM pins than extraction does. The tree stage repairs only endpoints that
miss on placement parasitics, and leaves the margin to the route stage, once
the leads are set. The ECO stage repairs again after the trim, in every mode
at the slow and the fast corner, since the trim moves pin registers' clocks.
A last round reads the parasitics that sign-off extracts from the repaired
layout and puts one delay cell ahead of each endpoint still under 0.105 ns,
and its log gives their number. It was added for the long pad net of
``pwdata[0]``, whose wire the global routes price about 0.35 ns slower than
extraction does, and it also takes the SRAM inputs that extraction reads
short. SRAM inputs that the lead alone leaves short of hold, as at the
window's lower end, are covered by this repair.

19.4 Test
---------

The two flops of the release 1.1 change are ordinary scan flops of the chains
(section 13.1, section 18.3), and the spare clusters are planned as in release
1.0, with every cell unused, so that release 1.2 is the base for later
metal-only changes.

20. Release 1.3
===============

Release 1.3 is a second grade of the chip for sequencers that stream more than
17 M qualities/s. Its core clock runs at 120 MHz (8.333 ns at the slow corner,
1.08 V and 125 C), which codes 20.0 M qualities/s at one decision per cycle.
The interface and APB clocks, the port budgets, the modes, scan shift at 20
MHz, the die, pads, bond pads and pinout are those of release 1.2, so package,
board and host software stay as they are. The logic is release 1.1's and
``CONFIG`` reads 0x15. Synthesis runs again at the grade's clock, and the
layout of section 19 is built again with the grade's settings read after
release 1.2's (section 20.10).

The budgets below are derived from the sign-off of release 1.2 at 9.708 ns.
For a path launched and captured on ``clk_core``, and for every bound that
follows the core period, the slack at 8.333 ns is the slack at 9.708 ns less
1.375 ns. A timing run of the release 1.2 layout with the grade's constraints,
on the parasitics that its sign-off extracted at the slow corner, gives
exactly these figures (worst setup +0.123 ns against +1.498 ns). For the
grade's own layout they are the starting point. A figure marked (est.) is an
estimate, either scaled from release 1.2 or resting on typical-corner data
alone.

20.1 Clocks and rate
--------------------

The table gives the clocks of the grade.

=============  ===========  ================================================
Clock          Period       Modes
=============  ===========  ================================================
``clk_core``   8.333 ns     ``func`` and ``bist``
``clk_if``     20 ns        ``func`` and ``bist``
``pclk``       40 ns        ``func`` and ``bist``
all three      50 ns        ``shift``
=============  ===========  ================================================

Every clock keeps 0.3 ns of setup and 0.05 ns of hold uncertainty and the 5%
derates. The crossings, the asynchronous inputs (reset pads and the
process-monitor output), ``mbist_done`` and ``mbist_fail``, and in shift the
idle ports and ``mbist_en`` are bounded at 8.333 ns. Every other limit is
release 1.2's, except the workload throughput, which must be at least 19.8
qualities/us on the bench at 8.333 ns.

A block of ``N`` qualities takes about ``6 N + 530`` cycles (section 12). The
table gives the rate over whole blocks at both periods, computed from that
count.

=================  ==========================  ==========================
Block size         9.708 ns (M qualities/s)    8.333 ns (M qualities/s)
=================  ==========================  ==========================
1,500              16.21                       18.89
5,000              16.87                       19.65
10,000             17.02                       19.83
15,000             17.07                       19.88
unbounded          17.17                       20.00
=================  ==========================  ==========================

The rate of 19.8 M qualities/s holds for blocks of 8,711 qualities or more,
since ``N >= 530 r T / (1 - 6 r T)`` with ``r`` = 19.8 per us and ``T`` =
8.333 ns. The workload (two blocks of 15,000 qualities) gave 17.115
qualities/us at 9.708 ns in release 1.2's sign-off. Its cycle count does not
depend on the period, because neither port limits it (section 20.7), so at
8.333 ns it gives 17.115 x 9.708 / 8.333 = 19.94 qualities/us (est.), 0.14
above the limit.

20.2 Timing at 8.333 ns
-----------------------

The table gives the worst setup slack of each mode at the slow corner, from
the sign-off's timing reports of release 1.2 and at 8.333 ns. The typical and
fast corners keep more than 2.2 ns in every mode.

=====  ==========  ==========  ====================================================
Mode   9.708 ns    8.333 ns    Worst endpoint at 8.333 ns
=====  ==========  ==========  ====================================================
func   +1.498      +0.123      ``u_mixer.dot[24]``, stage 3 product sum
bist   +1.498      +0.123      the same path, which the ``bist`` mode also times
shift  +2.700      +1.816      ``prdata[6]``, an idle port bounded at the core
                               period (+3.191 ns at 9.708 ns)
=====  ==========  ==========  ====================================================

Hold does not depend on the period, and the crossings carry no hold check, so
the worst hold stays at +0.103 ns (fast corner, SRAM pins).

At 8.333 ns six endpoints lie under the target of +0.200 ns: four ``dot`` bits
of stage 3 and two ``write_pin`` bits of stage 5. Another 113 lie under +0.500
ns, which makes 119. By unit they are 48 in ``u_bank``, 41 in the weight
wrappers (21 in ``u_weight0``, 20 in ``u_weight1``), 20 in ``u_coder``, 7 in
``u_mixer`` and 3 in model wrappers (one in ``u_model0``, two in
``u_model4``).

The table gives the worst setup slack into each stage boundary of the pipeline
of section 10, in ``func`` at the slow corner.

====  ===============================================  ==========  ==========
Edge  Registers loaded                                  9.708 ns    8.333 ns
====  ===============================================  ==========  ==========
1     read capture registers at the SRAM pins           +1.870      +0.495
2     ``stretch_select``, ``weight_select``,            +2.601      +1.226
      ``counter_select``
3     ``dot``, ``word_updated``                         +1.498      +0.123
4     ``p8``, ``p_mix``                                 +1.885      +0.510
5     weight pin registers, ``write_pin``               +1.559      +0.184
0, 6  SRAM input pins, from their pin registers         +6.285      +4.910
====  ===============================================  ==========  ==========

20.3 Mixer stages 3 and 5
-------------------------

The stage 3 product sum, ``stretch_select[2][1]`` into ``dot[24]``, has +1.498
ns in release 1.2 and +0.123 ns at 8.333 ns, 77 ps short of the target. The
stage 5 update, ``p_mix[1]`` into ``write_pin[26]``, has +1.559 ns and +0.184
ns, 16 ps short. The weight pin register ``u_weight1.a_din_q[0]`` on the same
cone ends at +0.207 ns, 7 ps above.

Both paths are set by their gates. They pass 40 and 41 gates, and the wires'
own delay is 0.04 ns of about 7.5 ns from the clock pin, with loads of 2 to 50
fF. The mixer already sits in the band between the weight and model SRAMs
(section 16.2), and placing its stage 3 and stage 5 logic closer would buy
little. The time must come first from synthesis at the grade's clock and from
sizing by a repair that aims at the grade's target.

Where that leaves a shortfall, the clock of one register group is moved by the
slack that its neighbouring stage can give, and stage 4 gives in both cases.
The ``dot`` group may be clocked later, since ``dot`` into ``p8`` has +0.510
ns, and the ``p_mix`` and ``stretch_update`` groups earlier, since ``dot``
into ``p_mix`` has +0.723 ns. For example, ``dot`` 0.15 ns later and ``p_mix``
with ``stretch_update`` 0.10 ns earlier give the slacks in the table.

=========================================  ==========  ================
Boundary                                   8.333 ns    With the skews
=========================================  ==========  ================
stage 3, ``stretch_select`` into ``dot``   +0.123      +0.273
stage 4, ``dot`` into ``p8``               +0.510      +0.360
stage 4, ``dot`` into ``p_mix``            +0.723      +0.473
stage 5, ``p_mix`` into ``write_pin``      +0.184      +0.284
=========================================  ==========  ================

The hold of the registers that a skew moves is repaired like any other
endpoint (section 19.3). Stage 2 (+1.226 ns) could also give to stage 3, but
each ``stretch_select`` register loads a ``stretch_sum`` register directly,
and the hold of that copy would take the whole skew.

Such a skew changes the clock structure of section 15, so it is built only
where the grade's own timing report shows a miss that synthesis and sizing
leave. The slacks into and out of each moved group, ``stretch_update``
included, and the hold of every path into it, scan shift included, are then
read from a timing run with the group latencies set, in every mode and
corner, before the skew is built.

20.4 Coder range update
-----------------------

The coder multiplies the 12-bit range by the 8-bit probability and
renormalizes in one cycle (section 8.1). Its worst path, ``range[4]`` into
``count[3]``, has +1.602 ns in release 1.2 and +0.227 ns at 8.333 ns, 27 ps
above the target. The path passes 45 gates with 0.03 ns of wire delay. The
range register feeds itself through the product and the shift within the
cycle, so a skew on the coder's registers only moves time around the loop and
cannot help. The grade's synthesis and layout must not lose more than 27 ps on
it.

The table gives the period at which each bounding path of the release 1.2
layout reaches zero slack and the target of +0.200 ns.

=====================================  =====================  =====================
Path                                   Zero slack             +0.200 ns
=====================================  =====================  =====================
mixer stage 3, ``dot``                 8.210 ns (121.8 MHz)   8.410 ns (118.9 MHz)
mixer stage 5, ``write_pin``           8.149 ns (122.7 MHz)   8.349 ns (119.8 MHz)
coder range update                     8.106 ns (123.4 MHz)   8.306 ns (120.4 MHz)
``u_model4`` read, lead as in 1.2      7.837 ns (127.6 MHz)   8.037 ns (124.4 MHz)
``u_model4`` read, lead 1.0 ns         7.793 ns (128.3 MHz)   7.993 ns (125.1 MHz)
=====================================  =====================  =====================

Each period is 9.708 ns less the path's slack at 9.708 ns. On the release 1.2
layout the two mixer stages reach the target first, and the grade's synthesis
and repair must close them (section 20.3). Once they are closed, the coder
and the read bound any faster grade. Above 120 MHz the coder's loop needs new
logic, and above about 128 MHz the 1024x32 macro's access (7.83 ns at the
slow corner with its 5% derate) leaves no slack at any lead within the
window. Should the grade's layout leave the coder under the target, the only
fix is an RTL patch that keeps the one-cycle update of section 8.1, made with
the timing report that shows the miss.

The macros' Liberty views give each clock pin a minimum pulse width of 0.4
ns and no minimum period. At 8.333 ns the clock is high and low for about
4.17 ns, and the leaf delay cells of a lead distort it by a few tens of
picoseconds, so the pulse-width checks keep more than 3.7 ns.

20.5 SRAM read path and clock lead
----------------------------------

A read is sampled by the SRAM's clock and captured one cycle later by the
capture register at its pins, so the read slack rises with the lead. For each
port the slack at 8.333 ns is ``S(L) = L - c``, with ``L`` the port's lead as
the clock report measures it and ``c`` = 1.375 ns - (read slack at 9.708 ns -
lead in release 1.2). The table gives ``c`` and the least lead that keeps the
read at +0.200 ns, from the release 1.2 record (section 4, final leads) and
the sign-off's timing report (``func``, slow corner).

================  ========  ===============  ==========  =========  ==============
Port              Lead      Read slack       Slack at    ``c``      Lead for
                  (ns)      9.708 ns         8.333 ns    (ns)       +0.200 ns
================  ========  ===============  ==========  =========  ==============
``u_model0`` A    0.997     +2.030           +0.655      0.342      0.542
``u_model0`` B    0.995     +2.023           +0.648      0.347      0.547
``u_model1`` A    0.970     +1.984           +0.609      0.361      0.561
``u_model1`` B    0.968     +1.987           +0.612      0.356      0.556
``u_model2`` A    0.957     +1.989           +0.614      0.343      0.543
``u_model2`` B    0.956     +1.990           +0.615      0.341      0.541
``u_model3`` A    0.981     +1.973           +0.598      0.383      0.583
``u_model3`` B    0.985     +1.967           +0.592      0.393      0.593
``u_model4`` A    0.956     +1.871           +0.496      0.460      0.660
``u_model4`` B    0.942     +1.870           +0.495      0.447      0.647
``u_weight1`` B   0.891     +3.739           +2.364      -1.473     none
``u_fifo_in`` B   0.956     +2.743           +1.368      -0.412     none
``u_fifo_out`` A  0.950     +2.886           +1.511      -0.561     none
================  ========  ===============  ==========  =========  ==============

The other weight ports read with more slack than ``u_weight1`` B. ``c``
includes where the capture register sits in its branch. In release 1.2 the
worst read of ``u_model4`` is captured by ``b_dout[15]``, whose leaf takes the
earlier cell of its branch's share and whose clock arrives 0.25 ns before the
mean of the pin registers. The 5% derate also takes the leaf delay cells at
the early end in the read check and at the late end in the clock report. The
relation therefore holds for leads made as in section 19.2. Release 1.1's leaf
buffers gave 0.08 to 0.20 ns more read slack at the same lead (release 1.1's
sign-off and its leads in the release 1.2 record, section 4).

The window of the grade is 0.7 to 1.0 ns at the slow corner, as the clock
report measures it. Its lower end is ``u_model4`` A's 0.660 ns, rounded up,
which leaves the worst read at +0.240 ns (+0.540 ns at 1.0 ns). The 0.6 ns of
section 15 would leave +0.140 ns. The ``clk_if`` ports of the two FIFOs have
no read bound at 20 ns but are judged by the same window. Release 1.2's leads
(0.789 to 0.997 ns) lie within it.

The window's lower end holds the read only. A lead is made on the leaves of
the pin registers (section 19.2), so a lower lead also clocks the pin
registers earlier and takes setup from the stage 5 paths into ``write_pin``
and the weight pin registers. Because the setup check takes the leaf cells
early and the clock report late, each 0.05 ns of reported lead costs about
0.045 ns there. At 0.7 ns a port that led by 0.997 ns in release 1.2 would
leave ``write_pin`` at about +0.015 ns. The grade therefore keeps leads at
least as long as release 1.2's: the trim aims at 0.965 ns on the clock
report's measure, about release 1.2's 0.9 ns on its midway measure (section
20.10), and the setup into every pin register is judged path by path by the
timing of every mode and corner.

The upper end of 1.0 ns is not set by a timing path. A longer lead takes time
from the paths that the table below lists, and at 8.333 ns each keeps far more
than a lead of 1.0 ns needs.

================================================  ==================  ==========
Path that a longer lead shortens                  Worst in 1.2        8.333 ns
================================================  ==================  ==========
pin register into SRAM input, setup (slow)        +6.285              +4.910
SRAM output into capture register, hold (fast)    +1.369              +1.369
capture register into stage 2, setup (slow)       +3.215              +1.840
================================================  ==================  ==========

The worst of these are ``u_weight1``'s ``B_MEN``, ``u_weight0``'s
``A_DOUT[15]`` and ``u_model3``'s ``b_dout[25]`` into ``stretch_select``. What
sets 1.0 ns is the SRAMs' input hold requirement at the slow corner, about 1.0
ns (section 15). A lead that reaches it has cleared that hold, and more lead
only adds delay cells on the pin registers' leaves and hold buffers on the
paths into those registers (release 1.2 record, section 5). Neither depends on
the period, so the upper end stays at 1.0 ns.

20.6 Memory BIST
----------------

Memory BIST runs on ``clk_core`` at the grade's clock. The ``bist`` mode times
the functional paths too, so its worst setup is stage 3 of the mixer as in
``func`` (+1.498 ns, +0.123 ns at 8.333 ns), which section 20.3 closes. The
controller's own worst path, the compare from ``mbist_bus`` into
``u_model0.fail_q``, has +1.799 ns and +0.424 ns at 8.333 ns. Its paths
through the selectors into the pin registers keep +0.905 ns
(``u_model2.a_din_q``).

The steps other than the functional-port pass take the same 20,539 cycles,
which is 171.2 us at 8.333 ns. Each of the eight phases of that pass waits for
the ``clk_if`` sequencer, so it keeps its time of 10.47 us and takes about
1,257 cycles. The run then takes about 30,600 cycles or 255 us (est.), against
about 29,170 cycles or 283 us at 9.708 ns, within the bench's limit of 60,000
cycles.

20.7 Ports, FIFOs and output admission
--------------------------------------

At 20.0 M qualities/s the input port carries one symbol every 2.5 ``clk_if``
cycles, 40% of its rate of one symbol per cycle. The workload's coded stream
is 10,159 bytes for 30,000 qualities, 0.339 bytes per quality, which is 6.8 M
bytes/s at 20.0 M qualities/s. The packer writes 2.3 M output FIFO words/s,
and the port, which sends one byte per ``clk_if`` cycle, reads 16.7 M words/s
(50 M bytes/s), so its load is 13.5%.

The byte credit of section 11 counts in ``clk_core`` cycles, and only the
return of slots through the synchronized read pointer takes longer in cycles
at the faster clock. On the workload the FIFO holds a few words, the open
reservations are those of the symbols in the pipeline, and the credit stays
near 1,536 slots. Neither the credit nor the port stalls the core at 20 M
qualities/s. The port holds the core back only when the stream runs above 50 /
20 = 2.5 bytes per quality for longer than the 1,536 slots absorb (2.91 bytes
per quality at 17.17 M qualities/s). A badly predicted symbol can emit up to 7
bytes (section 8.2), and the credit then holds the core to the port's rate
with no byte lost.

20.8 Crossings, synchronizers and resets
----------------------------------------

Every crossing is bounded at 8.333 ns. The worst crossing, from the input
FIFO's port A data on ``clk_if`` into ``u_fifo_in.g_if_seq.bist_dout`` on
``clk_core``, has +2.163 ns at 9.708 ns and +0.788 ns at 8.333 ns. The reset
pads keep +5.134 ns and the paths to ``mbist_done`` and ``mbist_fail`` +2.132
ns. The bound also keeps the spread among the bits of a Gray pointer under
8.333 ns. That is one ``clk_core`` period, the shortest interval between two
steps of a pointer written on ``clk_core``, and pointers written on ``clk_if``
step at most every 20 ns. A synchronized sample is therefore always one
pointer value or the next.

The first stage of a two-flop synchronizer into ``clk_core`` has its setup
slack into the second stage to settle in, which is 8.37 to 8.72 ns at 9.708 ns
and 6.99 to 7.34 ns at 8.333 ns (sign-off's timing report, slow corner). The
synchronizers into ``clk_if`` and ``pclk`` keep 18.9 ns and 39.0 ns. With
1.375 ns less to settle and 16.5% more samples, the mean time between failures
of a ``clk_core`` synchronizer falls by a factor of 1.165 exp(1.375 ns / tau),
where tau is the flop's resolution time constant, which the kit does not give.
The synchronizers keep two stages.

The table gives the longest sequence that each reset must clear (section 2.2)
at both periods.

===============  ===================================================  ==========  ==========
Reset            Sequence                                             9.708 ns    8.333 ns
===============  ===================================================  ==========  ==========
``rst_core_n``   three ``clk_if`` edges, three ``clk_core`` edges,    179 ns      170 ns
                 then three edges of each
``presetn``      three ``pclk`` and three ``clk_core`` edges          149 ns      145 ns
===============  ===================================================  ==========  ==========

Three ``clk_core`` edges take 25.0 ns in place of 29.1 ns. The ``clk_if``
edges (120 of 170 ns) bound ``rst_core_n`` and ``rst_if_n``, and the ``pclk``
edges (120 of 145 ns) bound ``presetn``, and neither clock changes, so the
minimum length of every reset stays at 200 ns.

20.9 Power and static drop
--------------------------

The power of release 1.2 on the workload (122.6 mW, typical corner) is split
below by the power check's groups (release 1.2 record, section 7) into a fixed
part and a part that scales with the core clock. Everything on ``clk_core``,
the SRAMs and the pads scales, since the workload codes at the full rate and
its data rate grows with the clock. The ``clk_if`` and ``pclk`` trees,
branches and flops and the leakage are fixed. The split comes from the
sign-off's power figures per instance, and the scaling part is multiplied by
9.708 / 8.333 = 1.165.

=============  ============  ==========  ===========  =================
Group (mW)     Release 1.2   Fixed       Scaling      8.333 ns (est.)
=============  ============  ==========  ===========  =================
clock          11.946        1.008       10.938       13.751
sequential     30.104        1.489       28.615       34.826
combinational  7.775         0.124       7.651        9.037
macro          69.040        0.004       69.036       80.431
pad            3.736         0.008       3.728        4.351
total          122.600       2.633       119.968      142.396
=============  ============  ==========  ===========  =================

The grade draws about 142.4 mW on the workload (est.), which leaves 3.6 mW
under the target of 146.0 mW for the cells that its repair adds. In release
1.2 the repair buffers drew 1.65 mW and the hold buffers 0.31 mW.

A static drop grows with the current, and nearly all of the power scales by
the same factor, so the drop of release 1.2 (record section 7) is scaled by
142.4 / 122.6 = 1.161. The table gives the drop on each rail.

======  ====================  ====================  ====================  ============
Rail    Release 1.2           8.333 ns (est.)       1.25 times (est.)     Limit
======  ====================  ====================  ====================  ============
VDD     0.869% (10.4 mV)      1.01% (12.1 mV)       1.26% (15.1 mV)       1.6% and 2%
VSS     0.968% (11.6 mV)      1.12% (13.5 mV)       1.41% (16.9 mV)       1.6% and 2%
======  ====================  ====================  ====================  ============

The limits are 1.6% (19 mV) at the workload's power and 2% (24 mV) at 1.25
times it.

20.10 Layout
------------

The grade's layout is release 1.2's flow with these differences:

- Synthesis runs on release 1.1's RTL at the grade's clock, and the netlist
  is checked for equivalence with the RTL.
- The layout scripts read release 1.0's settings, then release 1.2's, then
  the grade's, and build into a folder of their own, so that the release
  1.0, 1.1 and 1.2 layouts are rebuilt unchanged.
- The constraints take the grade's core period, so every stage times at
  8.333 ns with the bounds of section 20.1.
- Timing repair aims at +0.300 ns at 8.333 ns, 0.1 ns above the grade's
  setup target, in place of release 1.2's +1.3 ns at 9.708 ns. The guard
  covers the difference between the parasitics that repair reads and those
  that sign-off extracts.
- The trim stage measures each lead as the clock report does, from late
  arrivals with the 5% derates on the global routes at the slow corner, so
  the lead it sets is the one that the window judges. Release 1.2's trim
  took arrivals midway between early and late and read up to 0.05 ns less
  (release 1.2 record, section 4). The aim is 0.965 ns on this measure,
  and a branch is left alone within 0.03 ns of it unless a port leads by
  more than 1.0 ns, so the physical leads are at least release 1.2's
  (section 20.5).
- The route stage trims the leads too, on its global routes between setup
  and hold repair, so that hold is repaired at the leads that the trim stage
  then keeps. A lead cut after that repair leaves SRAM inputs short, which
  the ECO stage then buffers.
- A branch may start on a net of the register tree above half of its pin
  registers or more (section 15) whose arrival and length allowance lie up
  to 0.2 ns past the branch's wanted start. The wanted start is the pin
  registers' mean slow-corner arrival, midway between early and late on
  placement parasitics, less the tree stage's aim of 0.9 ns. The allowance
  is 0.15 ns and 0.15 ns more for each whole 700 um from the net's driver to
  the SRAM's clock pin, which is coarse, so it only orders the nets to try.
  The tree stage then measures the lead on the same measure and moves the
  branch to an earlier net where it is under 0.65 ns, as section 15
  describes. Every branch on a tree net gets a buffer of its own there, so
  that a later branch does not load the ones before it, and sign-off's
  fanout check judges the net. On release 1.2's rule the grade's layouts
  took 160 to 291 hold buffers at the inputs of most SRAMs whose branch
  started at the pad and 10 to 24 where it started on the tree's
  second-level net (release 1.3 record, section 3).
- Pins, pin order and the outline are those of release 1.2's final layout.
  The grade's sign-off configuration holds them in its frozen table, with
  the grade's limits and targets.

The macro placement and the power grid of section 15 are kept, and so is
its clock structure but for the choice of the branches' start nets above. The shortfalls at 8.333 ns lie in the depth of the mixer's and the
coder's logic (sections 20.3 and 20.4), not in the wires, the grid or the
trees, and the trim keeps every lead within the window.

20.11 Targets
-------------

The table gives the grade's limits and targets with release 1.2's figure and,
where one is derived above, the grade's expected figure.

=============================================  =====================  =====================  ==================
Figure                                         Grade                  Release 1.2            Expected
=============================================  =====================  =====================  ==================
Worst setup, every mode and corner             at least +0.200 ns     +0.123 ns at 8.333 ns  +0.227 ns, coder,
                                                                                             with 20.3
Worst hold, every mode and corner              at least +0.100 ns     +0.103 ns              as in 1.2
Workload throughput at 8.333 ns                at least 19.8 per us   17.115 at 9.708 ns     19.94 (est.)
Power on the workload                          at most 146.0 mW       122.6 mW               142.4 mW (est.)
Static drop at the workload's power            at most 1.6%           0.968%                 1.12% (est.)
Static drop at 1.25 times that power           at most 2%             1.21% (est.)           1.41% (est.)
Routed wire                                    at most 2,650,000 um   2,512,918 um
Final global-route overflow                    at most 10 tracks,     1 track, 94%
                                               no area over 100%
Standard cells without fill and decap          at most 35,000         33,347
Hold buffers                                   at most 2,100          2,056                  about 2,056, leads
                                                                                             as in 1.2
SRAM clock lead (clock report, slow)           0.7 to 1.0 ns          0.789 to 0.997 ns      0.90 to 1.00 ns
Clock slew at register clock pins (typical)    at most 150 ps         135.9 ps
Flops outside the scan chains                  0, eight chains        0, 722 to 732 flops
                                               within 10%
Spare clusters                                 every one unused,      103 of 103 unused,
                                               every flop within      130.6 um
                                               150 um of one
=============================================  =====================  =====================  ==================

21. Release 1.4
===============

Release 1.4 is release 1.1's function at 103 MHz with clock gates on the
registers that load rarely, laid out again on release 1.2's die, pads, bond
pads and pinout, so that package, board and host software stay as they are.
``CONFIG`` reads 0x15, every port and every register of the register map
behaves as in release 1.1, and the workload's output stream and cycle count
are release 1.2's. The 120 MHz
grade of section 20 is not rebuilt with the gates.

Release 1.2's power check gives 122.6 mW on the workload. Of its 5,794 flops,
about a third take every edge of ``clk_core`` while their contents never
change in the workload: the SRAM wrappers' bit-mask, BIST, write-data and
capture registers, the BIST controller and the APB status snapshot. Their
clock pins and the clock tree leaves behind them draw most of the power that
release 1.4 recovers. The analysis behind the choice of groups is the release
1.4 clock gating report in ``runs/``.

21.1 Gated registers
--------------------

Each gate is a kit integrated clock gate with a test enable
(``sg13g2_slgcp_1``), instantiated behind the ``clock_gate`` wrapper. Its
latch takes the enable while the clock is low, so the gated clock carries
whole pulses only. The table lists the 29 gates. A wrapper row stands for
each SRAM wrapper of that kind, and a gate is only on a ``clk_core`` port.

=====================  ==================  ===========  ==========================================  =========
Gate                   Wrappers or unit    Clock        Enable                                      Flops
=====================  ==================  ===========  ==========================================  =========
``u_bist_gate``        all nine SRAMs      clk_core     ``mbist_bus.hold``                          49 to 83
``g_b_data_gate``      models, weights,    clk_core     port B write enable loaded with the pins    32
                       input FIFO
``g_a_data_gate``      output FIFO         clk_core     port A write enable loaded with the pins    32
``g_a_capture_gate``   models, weights,    clk_core     ``read_q``, a read sampled by the macro     32
                       output FIFO
``g_b_capture_gate``   input FIFO          clk_core     ``read_q``, a read sampled by the macro     32
``u_gate``             ``u_mbist``         clk_core     ``mbist_en`` synchronized, or not IDLE      167
``u_snapshot_gate``    ``u_apb``           clk_core     snapshot take                               29
=====================  ==================  ===========  ==========================================  =========

The BIST gate of a wrapper clocks its BIST pin registers (``bist_en_q``,
``bist_men_a_q``, ``bist_men_b_q``, ``bist_wen_q``, ``bist_ren_q``,
``bist_addr_q``, ``bist_data_q``), the compare pipeline (``range_pipe``,
``fail_q``) and, in the FIFO wrappers, ``g_if_seq.bist_dout`` and
``g_if_seq.done_q``. ``mbist_bus.hold`` rises when the controller leaves IDLE
and holds until reset, so these registers run through the whole BIST. In
functional use they hold their reset values, and ``bist_addr_q``,
``bist_data_q`` and ``bist_dout``, which have no reset, hold their power-up
values. Their pins are read only with ``BIST_EN`` and a BIST memory enable,
which reset clears.

A data gate clocks a port's write-data pin register (``a_din_q`` or
``b_din_q``) in the cycles that load a write enable, functional or test, into
the pin registers, since the macro reads its data pins only in a write. Model
and weight port A writes in nearly every cycle and keeps its data register
on the free clock.

The FIFOs' ``clk_if`` ports (input FIFO port A, output FIFO port B) take no
gate. The tree builder balances a gate's branch with the free leaves of its
clock, so that gates on ``clk_if`` delayed the whole ``clk_if`` tree: in the
first layout with them its input port registers took the clock 1.854 ns
after the pad, over the 1.8 ns of section 15, for 0.39 mW of savings (est.).

The macro samples its pins at its clock edge one cycle after the pin
registers load them, since its clock leads theirs (section 15), and its read
data is taken at the edge after that. A capture gate therefore clocks
``a_dout`` or ``b_dout`` at the edge after the macro sampled a read, through
the functional pins or, on a ``clk_core`` port, the BIST pins. The read is
noted in ``read_q``, a flop with reset on the port's free clock, one for each
of the nine capture gates. Model and weight port B reads in nearly every cycle and keeps
its capture register on the free clock. Between reads a capture register
holds the last read word, where release 1.1 took the macro's output at every
edge, which holds the same word until the next read. The enables are:

- data, port A: ``a_test_select ? a_test_wen : a_wen``, the value that the
  write enable pin register loads at the same edge, and likewise for B
- capture, port A: ``read_q``, which loads ``(A_MEN & a_ren_q) | (bist A_MEN
  & bist_ren_q)``, the second term only where port A runs on ``clk_core``,
  with both memory enables as they reach the macro (low while ``scan_en`` is
  high)

The BIST controller's gate clocks every register of ``mbist_ctrl`` but the
``mbist_en`` synchronizer. In IDLE without ``mbist_en`` none of them would
load a new value in release 1.1 apart from bus fields that no wrapper uses
while ``hold`` is low, so the gate opens with the synchronized ``mbist_en``
and stays open until reset. The snapshot gate clocks the 29 flops of the APB
status snapshot in the cycle that takes it (``request_sync != acknowledge``),
which is the load enable of release 1.1.

21.2 Removed bit-mask registers
-------------------------------

Every wrapper's bit-mask inputs were tied to all ones in release 1.1, and
the test sources put all ones there too, so the 576 bit-mask pin registers
(``a_bm_q`` and ``b_bm_q`` of nine wrappers, 512 of them on ``clk_core`` and
64 on ``clk_if``) held all ones in every mode. Release 1.4 removes them with the wrapper's
mask inputs and ties the macros' ``A_BM`` and ``B_BM`` pins high, as
``A_BIST_BM`` and ``B_BIST_BM`` already were. A tied pin has no hold
requirement, so the hold buffers of those pins go with them.

21.3 Instantiated gates
-----------------------

The gates are instantiated in the RTL rather than inferred by synthesis from
load enables, for these reasons:

- Synthesis keeps every register by name for the equivalence and RTL checks,
  and under that policy it infers no gate, so the enables would stay
  feedback multiplexers.
- Most enables are not load enables of release 1.1's RTL. The BIST and
  controller registers load in every cycle there, and the capture registers
  load the macro's output every cycle whatever was read.
- The test enable pin is wired to ``scan_en`` in the source, where the scan
  shift simulation and the equivalence check see it, rather than by a
  netlist edit.
- Each gate serves a known set of registers placed together, which the
  layout can keep next to them.

Synthesis keeps the instantiated cells, and the equivalence check compares
the same gate cells on both sides, so it needs no hints. A mutant that only
holds a gate open changes no output and survives. Each such survivor is
listed with the proof that the outputs do not change.

21.4 Test
---------

The test enable of every gate is ``scan_en``. In shift every gate is open and
every flop of the chains takes the shift clock. In capture (``scan_en`` low)
a gate follows its functional enable, so the enable logic is observed through
the registers behind the gate, and the gates take part in the testability
measures of section 13.3 like any other logic. This replaces section 13.1's
statement that the clocks have no gating. The chains are stitched as in
section 13.1, with each flop grouped by the clock above its gate, so a chain
passes between gated and free flops of one clock without a lockup latch.
Every gate opens from its clock's low phase, and the tree builder balances
the gated leaves with the free ones, so shift hold is judged by the shift
mode's timing like any other path.

Memory BIST opens the BIST gates (``mbist_bus.hold``) and the controller's
gate for the whole run. The capture registers of the clk_core ports open on
BIST reads through either set of pins, and the data registers on every BIST
write through the functional pins.

21.5 Reset
----------

Every enable is a function of registers with an asynchronous reset
(``mbist_bus.hold``, the controller's state, the synchronized ``mbist_en``,
the capture gates' ``read_q``, the core's write enables and the APB handshake
registers) and of ``scan_en``. A reset sets each of these at once, and the
gate's latch, open while its clock is low, takes the known enable in the
first low phase of its clock after the reset is asserted. Each reset is held
for at least 200 ns with its clocks running (section 2.2), which covers 20
``clk_core`` cycles, so every gated clock is known before the reset ends.
While a clock is stopped high the latch keeps its power-up value, and its
gated clock may be unknown until that clock's first low phase. The four-state
reset simulation checks each gated clock for an unknown value from 20 ns
after the resets fall.

21.6 Clock tree and SRAM leads
------------------------------

A gate's clock pin is a sink of its clock's register tree, and the tree
builder gives each gated net a tree of its own below the gate and balances
it with the free leaves. The gate is placed with its registers, since they
lie in one wrapper or unit. The SRAM clock pins and their branches are never
gated. The pin registers of a port that sit behind a gate (BIST and data
pin registers) count for the port's lead like the free ones: the tree stage
finds a branch's taps on the nets above the gate, and the lead is the
port's clock arrival against the mean of the late arrivals of all its pin
registers on the port's own clock, as the clock report measures it. The
trim stage takes the same registers and the same measure (late arrivals
with the 5% derates) on every branch, ``clk_if`` included. It aims at 0.94
ns and leaves a branch within 0.03 ns of that unless a port leads by more
than 0.98 ns, so that a branch that the trim leaves at the edge of its band,
and the nets that are routed again after it, stay under the window's upper
end. The window stays at 0.6 to 1.0 ns.

21.7 Enable timing
------------------

The gate's setup and hold checks are ordinary checks of the timing of every
mode and corner at the gate's clock pin. A gate's clock arrives earlier than
its registers' by the insertion of its own tree, about 0.2 to 0.5 ns at the
slow corner for 29 to 167 registers, so an enable launched from a register
on the same tree has 9.708 - 0.3 (uncertainty) - 0.5 - 0.15 (gate setup) =
8.8 ns at the slow corner, less 5% derate. The longest enable,
``mbist_bus.hold`` from the controller to the farthest SRAM wrapper, crosses
about 2.5 mm. Hold at a gate is the launching register's clock-to-output
after the later clock of the registers, so it clears without buffers.

21.8 Group size and free registers
----------------------------------

A gate costs about as much clock pin power as two flops, so a group gets a
gate only with eight bits or more. These registers keep the free clock:

- the synchronizers' stages, whose crossing rules allow no gating
- registers that load in most cycles (pipeline stages, model and weight port
  A data and port B capture)
- groups under eight bits that load rarely, such as single flags
- the spare flops, which take the clock so that a metal-only change can use
  them

21.9 Power and static drop
--------------------------

The estimate starts from release 1.2's power check on the workload, group by
group, as the release 1.4 clock gating report in ``runs/`` derives it. The
removed bit-mask registers drew 2.47 mW. The 1,291 flops behind the gates
draw their clock pins' power only while their enables are open, which is in
17% of the cycles at the input FIFO's capture gate, 8% at the snapshot gate
and in under 2% at every other gate on the workload, and that saves 5.81 mW.
The clock tree's leaves behind the gates and the removed registers stop with
them, about 3.8 mW of the tree's 11.95 mW when the tree is spread evenly over
its sinks. The 29 gates draw about 0.13 mW and the nine ``read_q`` flops
about 0.04 mW.

=====================================  ==============  ==================
Group                                  Release 1.2     Release 1.4 (est.)
=====================================  ==============  ==================
Macros                                 69.04 mW        69.04 mW
Sequential                             30.10 mW        21.8 mW
Clock tree and gates                   11.95 mW        8.2 mW
Combinational                          7.78 mW         7.78 mW
Pads                                   3.74 mW         3.74 mW
Total                                  122.6 mW        about 110.6 mW
=====================================  ==============  ==================

Static drop scales with the workload's power on release 1.2's grid, which
gives about 0.78% on VDD and 0.87% on VSS at the workload and 1.09% at 1.25
times its power, against the limits of 1.6% and 2% (est.).

21.10 Layout
------------

Release 1.4's layout is release 1.2's flow on the gated netlist with these
differences, set in a settings file of its own read after release 1.2's, so
that releases 1.0 to 1.3 are rebuilt unchanged:

- The flow's passes over clocks look through a gate to the net above it:
  scan stitching groups flops by that clock (section 21.4), the spare flops
  join the free clock of their nearest flop, and the tree stage counts the
  pin registers behind a gate with the port's free ones and finds taps above
  the gate (section 21.6). A design without gates is laid out as before.
- The trim stage measures each lead as the clock report does, over the pin
  registers on the port's own clock, and aims at 0.94 ns (section 21.6).
- The leaves' share of the next delay cell (section 19.2) is spread over a
  branch's leaves rather than taken from the first ones, which belong to
  one port's pin registers, and a leaf delay cell takes pins within 40 um of
  each other, five at most. With the share on one port, ``u_model3``'s port
  B led by 1.087 ns against port A's 0.915 ns on the same branch, and delay
  cells on pins 115 um apart drove them at up to 185 ps of clock slew at
  the typical corner (release 1.4 record, section 2).
- Setup repair swaps no pins and leaves the logic cones as synthesis built
  them. On the gated netlist the tree stage's repair rebuilt the mixer's
  cones between the two weight SRAMs into some 1,800 cells more than in
  release 1.2, and the global routes there reached 108% of what detailed
  routing can fill (release 1.4 record, section 2).
- The routed DEFs that sign-off reads list each net's wires so that every
  wire starts at a point of the wires before it. The geometry is the
  router's. In the router's own order one spare tie net ended a wire where
  an earlier one began, and sign-off's extraction left that wire apart from
  the net.

The macro placement, the power grid, the SRAM lead scheme of section 19.2
and the hold repair of section 19.3 are kept.

21.11 Targets
-------------

The table gives release 1.4's targets with release 1.2's figure.

=============================================  =====================  =====================  ==================
Figure                                         Release 1.4            Release 1.2            Expected
=============================================  =====================  =====================  ==================
Power on the workload                          at most 115.0 mW       122.6 mW               about 110.6 mW
Worst setup, every mode and corner, gates      at least +1.300 ns     +1.498 ns              as in 1.2
Worst hold, every mode and corner              at least +0.100 ns     +0.103 ns              as in 1.2
Routed wire                                    at most 2,650,000 um   2,512,918 um           less than 1.2
Workload throughput                            17.115, same cycles    17.115                 17.115
Static drop at the workload                    within 1.6% per rail   0.869%, 0.968%         0.78%, 0.87%
Final global-route overflow                    at most 10 tracks,     1 track, 94%
                                               no area over 100%
Standard cells without fill and decap          at most 34,500         33,347                 about 32,800
Hold buffers                                   at most 2,100          2,056                  fewer, no mask pins
Quiet ``clk_core`` flops on a free clock       at most 170            1,906                  158, and eight
                                                                                             ``read_q``
SRAM clock lead (clock report, slow)           within 0.6 to 1.0 ns   0.789 to 0.997 ns      0.91 to 0.97 ns
Clock slew at register clock pins (typical)    at most 150 ps         135.9 ps
Scan                                           0 flops outside,       0, 722 to 732 flops
                                               eight chains within
                                               10%, every gate open
                                               in shift
Spare clusters                                 every one unused,      103 of 103 unused,
                                               every flop within      130.6 um
                                               150 um of one
=============================================  =====================  =====================  ==================

A quiet flop is one whose output changes at most once in 10,000 cycles of
its clock on the workload, and the spare flops are not counted.
