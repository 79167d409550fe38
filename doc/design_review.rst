.. ===========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ===========================================================================

=====================
Design review results
=====================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below names its failing case, its severity, the change
made and the test or run that covers it. Runs named ``test=...`` are runs of the
top-level testbench, and ``model`` is the reference model's own check.

=====  ========  ===================================================  ===========================================  ===========================================
ID     Severity  Failing case                                         Fix                                          Cover
=====  ========  ===================================================  ===========================================  ===========================================
R1     high      Symbol n writes node 4 while symbol n+1 reads        Forwarding on word addresses, full-word      ``test=symbols`` (partner case, no bubble);
                 node 5 of the same word on the same edge; the        writes with the partner as read after        SRAM verification models flag a read and a
                 macro's model returns the old word.                  forwarding; a collided read is never used.   write of one word on the same edge
R2     high      With 8 bytes free a symbol is admitted while about   Byte credit of 1,536 slots reserving each    ``test=backpressure`` (bursty and long
                 three symbols are in flight; the FIFO overflows.     symbol's worst case (specification 11).      stalls, output compared with the model)
R3     high      A block of constant 63 makes every byte 0xFF and an  Bit stuffing after 0xFF, one held byte.       ``model`` const63 case past 2,048 bytes;
                 unbounded pending count deadlocks admission.                                                      ``test=symbols`` const_run case
R4     high      Register-to-pin SRAM inputs miss the macros' hold    Each SRAM clocked about 0.8 ns ahead of its  Sign-off hold slack in every mode at slow
                 of about 1.0 ns at the slow corner.                  pin registers on its own clock branch.       and fast; instance count in the run table
R5     high      A black box over the keep-out fails density and      Placeholder with its own GDS and fill,       Sign-off drc with density; the floorplan
                 splits the utilization figure.                       one utilization definition.                  check script
R6     high      Drawn macro coordinates leave the core or come       Coordinates derived from the core side with  Floorplan check script; sign-off macros
                 closer than 80 um to the keep-out.                   80 um minimum spacing.                       check
R7     medium    A block of 1,500 qualities runs at 15.4 M/s because  Clear through both ports in 512 cycles;      ``test=workload`` figure; ``test=blocks``
                 the clear was left out of the rate.                  rate stated against block size.
R8     medium    A symbol above 63 leaves different contexts in the   Clamp at the FIFO read, before any context.  ``test=symbols`` out_of_range case, decoded
                 encoder and the decoder.                                                                          by the model
R9     medium    ``rst_core_n`` clears ``in_ready`` between           Resets from other domains reach the          ``test=reset_core`` (every phase of a
                 ``clk_if`` edges after the host sampled it high.     ``clk_if`` side only through its             ``clk_if`` cycle); crossings check
                                                                      synchronizer.
R10    medium    A stuck functional SRAM pin passes scan and BIST.    Enables held low only while ``scan_en`` is   ``test=mbist``; a planted functional-pin
                                                                      high; a BIST pass through functional ports.  fault caught in gate-level simulation
R11    medium    After a long run of quality 2 the 8-bit probability  Clamp of ``p8`` to 1..255.                   ``test=symbols`` run_then_far case
                 is 0 and a far symbol collapses the range.
R12    medium    A fixed spare-cell grid leaves flops by the macros   Clusters placed from the placed flops.       Spare-cell distance script on the final
                 190 um from a cluster.                                                                            database
R13    medium    Interface input hold at the slow corner leaves only  ``clk_if`` insertion kept under 1.8 ns or     Sign-off hold slack on the interface inputs
                 1.8 ns for ``clk_if`` insertion.                     delay cells on the inputs.                   at slow and fast
R14    low       The text gave 59 signal pads where the table has 61   Pad totals from one pad table.              Floorplan check script (77 pads, sides)
=====  ========  ===================================================  ===========================================  ===========================================

2. Second review
================

A second reading of the plan found four more cases. Each is entered below in
the same form.

=====  ========  ===================================================  ===========================================  ===========================================
ID     Severity  Failing case                                         Fix                                          Cover
=====  ========  ===================================================  ===========================================  ===========================================
S1     high      Credit returned when a word enters the FIFO lets a   Credit returns only when the synchronized    ``test=backpressure`` (long host stall with
                 long host stall overwrite unread words, and a        read pointer shows a word read; the last     input running); ``test=blocks`` (short
                 partly filled last word wastes slots.                word of a block counts as three bytes.       blocks under stalls)
S2     high      With ``CT`` = 1, 0xFF held and an 8-bit shift, one   Coder-to-packer interface carries two bytes  ``model`` double_byte case;
                 decision completes two bytes.                        per cycle; stated in the specification.      ``test=symbols`` double_byte case
S3     high      The functional BIST pass drives ``clk_if`` pin       A ``clk_if`` sequencer and comparator for    ``test=mbist``; crossings check
                 registers from ``clk_core`` with bits of different   those ports, started and answered through a
                 operations.                                          request/acknowledge handshake.
S4     medium    ``rst_core_n`` resets the core at once while         The ports close through the ``clk_if``       ``test=reset_core`` (phase sweep with a
                 ``in_ready`` stays high for two more ``clk_if``      synchronizer first, and the core reset       transfer counted at the host); minimum
                 edges, so two accepted symbols are lost.             asserts only after that.                     reset length in the specification
=====  ========  ===================================================  ===========================================  ===========================================

3. Review of release 1.1
========================

The changed interface text and the plan of the release 1.1 change
(specification, section 18) were reviewed before the RTL patch by working
concrete cases through them: saturation, each reset alone and in mid-snapshot,
the handshake between ``clk_core`` and ``pclk``, and the reach and clocks of
the spare cells. Each finding is entered below in the same form.

=====  ========  ===================================================  ============================================  ===========================================
ID     Severity  Failing case                                         Fix                                           Cover
=====  ========  ===================================================  ============================================  ===========================================
E1     high      The clamp event taken at the count's increment       The tap is the gate of the last prefetch      ``test=reset_apb`` (clamp_saturate) on the
                 enable, which holds the saturation compare, stays    stage and the range decode, ahead of the      patched RTL; sign-off equiv and rtl on the
                 low after 255, so the flag is never set again.       compare; the ECO script checks its cells.     ECO netlist
E2     high      The revision NAND's inputs were not named; active    Inputs named: ``paddr[5:4,1]`` = 0 and        ``test=apb`` (revision: ID and
                 high decodes of addresses 0 and 1 give bit 4 at      ``paddr[3:2]`` = 0, active high; the NAND     CONFIG); sign-off equiv
                 every address, others read ID as 0x41.               replaces the address 0 term of bit 4.
E3     high      A spare flop on a gated or other branch misses a     The clocks have no gating; the ECO script     ECO record (clock net and root of each
                 snapshot edge, so one event sets the flag twice or   takes a flop only where its clock traces to   flop); sign-off clocks and slack
                 is lost.                                             the ``clk_core`` pad through buffers alone.
E4     medium    The plan said the functional tests cover the         Specification 18.3 states the test gap and    None: a stated gap of the release 1.1 test
                 faults that scan leaves; testbench cases are not     that test generation takes the two flops as   program
                 tester patterns.                                     unknown sources.
E5     medium    The first snapshot after ``presetn`` cannot be       Interface 4 gives the window: never flagged   ``test=reset_apb`` (clamp_presetn: clamps in
                 seen at the pins, so a clamp shortly after the       under 80 ns after the release, always from    reset and just after it)
                 release has no defined outcome.                      200 ns; the flag rises at a ``pclk`` edge.
E6     medium    ``presetn`` between a snapshot that carries an       Interface 4: ``presetn`` clears the flag      ``test=reset_apb`` (clamp_reset)
                 event and its capture: the text did not say          and drops events not yet mirrored.
                 whether the event survives.
E7     medium    A core reset just before a snapshot edge could       No change: the core reset asserts at a        ``test=reset_core`` phase sweep;
                 clear the count without ``reset_seen``, so the       ``clk_core`` edge and lasts 200 ns, so        ``test=reset_apb`` (clamp_reset)
                 release 1.0 term would set the flag.                 ``reset_seen`` samples it (18.1).
E8     low       The order-of-events row said the flag stays set      Row reworded: a clearing write in the cycle   ``test=reset_apb`` (clamp_race)
                 for the second capture after ``presetn``, which      in which a clamp event sets the flag.
                 ``mirror_valid`` blocks.
E9     low       A clamp in the cycle in which a core reset           The core reset asserts at an edge, and an     ``test=reset_apb`` (clamp_reset)
                 asserts had no defined outcome.                      event in the cycle before it belongs to
                                                                      that interval (18.1).
=====  ========  ===================================================  ============================================  ===========================================

4. Review of release 1.2
========================

The leaf cells of release 1.2 change the clock structure of section 15, so
sections 15 and 19 of the specification were reviewed against the
requirements after the layout with split leaves was built, by working
concrete cases through the text. Each finding is entered below in the same
form.

=====  ========  ===================================================  ============================================  ===========================================
ID     Severity  Failing case                                         Fix                                           Cover
=====  ========  ===================================================  ============================================  ===========================================
G1     low       A leaf of 12 pins split between two cells leaves     Text: a leaf is split among as many cells as  Pins per leaf cell in the release 1.2
                 six pins on one, over the five-pin cap.              its pins need at five each, as the tree       layout (1 to 5); sign-off clocks (slew)
                                                                      stage does.
G2     medium    A share of a branch's leaves on the next delay       Text: the window bounds the mean lead, and    Sign-off slack (setup and hold, every
                 cell puts its pin registers 0.07 to 0.33 ns apart,   the pin registers of a branch may spread by   mode, slow, typ and fast) on release 1.2
                 and single registers may lead by over 1.0 ns.        one cell step; every path is timed.
G3     medium    A branch that routes above 1.0 ns has no leaf        Text: the trim stage puts a delay cell ahead  Clock report before and after the trim:
                 cells to shrink, and the text placed no delay        of the last buffer where there is none.       ``u_weight1`` 1.005 to 0.895 ns
                 cell ahead of the last buffer.
G4     medium    The lead has no stated measure: global routes        Text: the clock report's measure (late        Clock report on the release layout (0.789
                 against extraction, derate or none, differ by up     arrivals with derates, global-route           to 0.997 ns at slow)
                 to 0.25 ns on a branch from the pad.                 parasitics, slow corner) is the window's.
G5     high      Hold repaired on global routes before the trim can   Text: the ECO stage repairs hold after the    Sign-off slack: hold +0.103 ns over every
                 go negative once the trim moves a branch's pin       trim in every mode at slow and fast, and the  mode and corner
                 registers earlier.                                   extracted round after it.
G6     low       The extracted round, said to exist for one pad net,  Text: the round takes every endpoint under    Hold stage log (140 endpoints, 138 SRAM
                 takes every SRAM input that extraction reads 45 ps   its margin; the count is reported.            inputs); sign-off routing and drc pass
                 short of the margin.
G7     low       At the window's lower end (0.6 ns) an SRAM input     Text: hold repair covers SRAM inputs that     Sign-off hold at SRAM pins (+0.103 ns)
                 misses hold without a buffer.                        the lead leaves short.
=====  ========  ===================================================  ============================================  ===========================================

The review also raised the slew limit's corner. Sign-off judges clock slew
at the typical corner (150 ps), which is where the five-pin rule was
measured, so no change was made. Its proposal to aim the tree stage at
0.75 ns was not taken, since the trim stage now brings a lead above the
window back (G3).

5. Review of release 1.3
========================

Section 20 of the specification, the 120 MHz grade, was reviewed against the
requirements and the grade's limits before the grade's layout was built, by
working concrete cases through the text. Each finding is entered below in
the same form.

=====  ========  ===================================================  ============================================  ===========================================
ID     Severity  Failing case                                         Fix                                           Cover
=====  ========  ===================================================  ============================================  ===========================================
H1     high      A lead is made on the pin registers' leaves, so a    Text and settings: the trim stage aims at     Sign-off setup on the grade's layout in
                 lead 0.05 ns lower takes 0.045 ns of setup from the  0.95 ns on the clock report's measure, which  every mode and corner; clock report leads
                 stage 5 paths into ``write_pin`` and the weight pin  keeps release 1.2's physical leads; setup     against the window
                 registers; at the window's 0.7 ns floor              into the pin registers is timed per path.
                 ``write_pin`` ends at +0.015 ns.
H2     medium    Hold is expected as in release 1.2 (+0.103 ns,       Text: leads as in release 1.2, no skew        Hold-buffer count and sign-off hold on the
                 2,056 buffers) while lower leads, skews and a new    groups unless a report needs them; the hold   grade's layout, shift mode at fast
                 netlist all add hold load; 44 spare buffers cover    buffers are estimated from release 1.2.       included
                 one more buffer on 6% of the SRAM inputs.
H3     medium    Repair aimed at +0.200 ns, the target itself, can    Settings: repair aims at +0.300 ns; text:     Sign-off setup on the grade's layout; the
                 leave endpoints at +0.2 ns on its own parasitics     the coder's fallback is an RTL patch with     record compares the layout's last slack
                 that extraction then reads under it; the coder       the one-cycle update and a timing report.     with sign-off's
                 keeps only 27 ps and no skew helps it.
H4     medium    No figure is given for the SRAMs' minimum period     Text: the macros' Liberty gives a minimum     Sign-off slack (pulse width) in ``func``
                 and pulse widths at 8.333 ns, with up to 1.0 ns of   pulse width of 0.4 ns on each clock pin and   and ``bist`` at every corner
                 leaf delay cells distorting the clock.               no minimum period; 4.17 ns high and low.
H5     medium    The skew fallback of section 20.3 changes the        Text: the skews are a change to the clock     A timing run with the group latencies
                 clock structure that the grade keeps, and            structure that a timing report must justify;  before any is built; sign-off slack
                 ``stretch_update``'s own paths are not budgeted.     the slacks into and out of every group.
H6     medium    Pins are not said to come from release 1.2's DEF;    Text: the pins come from release 1.2's final  Sign-off lock and frozen on the grade's
                 a pin placer could move a pin along its side and     DEF, held by the ``[frozen]`` table of the    layout
                 every stated check would still pass.                 grade's configuration.
H7     low       The bounding-path table leaves out the mixer, whose  Text: the mixer's rows are added; the coder   None (text)
                 stage 3 reaches +0.200 ns at 8.410 ns and stage 5    bounds a faster grade only with the skews.
                 at 8.349 ns, before the coder's 8.306 ns.
=====  ========  ===================================================  ============================================  ===========================================

The grade's rule for the branches' start nets (section 20.10, first
bullet) was added after the first four layouts had missed the hold buffer
target, and it was reviewed in the same way after the layout that carries
it had been built, not before. The rows follow.

=====  ========  ===================================================  ============================================  ===========================================
ID     Severity  Failing case                                         Fix                                           Cover
=====  ========  ===================================================  ============================================  ===========================================
H8     high      The length allowance counts whole 700 um steps: a    Text: the allowance only orders the nets to   Tree-stage log (``make r13-branch-taps``):
                 net 1,390 um away is allowed 0.30 ns and one at      try, and the lead that the tree stage         each branch moved back prints its measured
                 1,400 um 0.45 ns, so with 0.2 ns of tolerance a      measures decides, as in section 15.           lead
                 branch 0.35 ns short can be tried and one 0.25 ns
                 short refused.
H9     high      The wanted start names no lead or measure: sections  Text: the wanted start is the pin registers'  None (text)
                 15, 19.2 and 20.5 give 0.7, 0.9 and 0.965 ns on      mean arrival, midway between early and late
                 different measures, and a net 0.2 ns past the        on placement parasitics, less the tree
                 start is short by 0.20 to 0.44 ns depending on       stage's 0.9 ns; a branch moves back under
                 which.                                               0.65 ns on that measure.
H10    medium    No limit is set on the branches that one tree net    Text: sign-off's fanout check judges the      Sign-off electrical; the count of loads on
                 takes; with a buffer of their own, many branches on  tree nets that carry branch buffers.          the second-level net
                 the second-level net would pass the fanout limit
                 of 8.
H11    low       The bullet drops section 15's condition that the     Text: the condition is kept, and the buffer   None (text)
                 net lie above half of the pin registers or more,     of its own is stated for every branch on a
                 and gives a buffer of its own only on "such a net".  tree net.
H12    medium    A later net with the same branch delay gains no      Text: the hold buffers by place are compared  Hold buffers at SRAM inputs and at the pin
                 hold at SRAM inputs but delays the pin registers'    with and without the rule.                    registers' data and scan inputs, release
                 leaves, which costs hold buffers at their data                                                     1.3 against the layouts on release 1.2's
                 inputs.                                                                                            rule
=====  ========  ===================================================  ============================================  ===========================================

6. Review of release 1.4
========================

Section 21 of the specification, the clock gates, was reviewed against the
requirements and the sections that it changes (13.1, 15 and 19) by working
concrete cases through the text. The review ran before any layout of the
corrected netlist. Three trial layouts of the first netlist had been built
to measure the flow's handling of the gates (release 1.4 record, section 2),
and the function bench failed on that netlist for the cause of K1 while the
review ran. Each finding is entered below in the same form.

=====  ========  ===================================================  ============================================  ===========================================
ID     Severity  Failing case                                         Fix                                           Cover
=====  ========  ===================================================  ============================================  ===========================================
K1     high      The capture gate's enable was built from the pin     RTL: a flop ``read_q`` on the free clock      The bench's twelve runs on the RTL and the
                 registers, the read on the pins now, while the       notes the read that the macro samples and     final netlist, memory BIST and its planted
                 macro samples them one edge later: a lone read's     opens the gate at the next edge (11 flops);   faults included
                 word is never taken, and a burst loses its last      text: section 21.1.
                 word. The input FIFO reads one word in six cycles,
                 so every word is lost, and no March read is taken.
K2     medium    The trim aims at 0.965 ns and leaves a branch up to  Settings: the trim aims at 0.94 ns with a     Clock report on the final layout, every
                 its tolerance off the aim, and the changed nets are  ceiling of 0.98 ns; text: section 21.6.       branch, ``clk_if`` included
                 routed again after it, so a branch can end over the
                 window's 1.0 ns.
K3     low       With its clock held high the gate's latch keeps its  Text: each gated clock is known from its      Reset-from-X simulation, every gated clock
                 power-up value, so "known within half a cycle"       clock's first low phase after the reset,      known from one ``clk_if`` cycle after the
                 holds only while the clock runs.                     which the 200 ns reset with running clocks    resets fall
                                                                      covers (section 21.5).
K4     low       ``bist_addr_q`` and ``bist_data_q`` are never        Text: these registers hold their power-up     Reset-from-X simulation; the bench on the
                 loaded in functional use, and the capture            values in functional use, and only the        RTL and the final netlist
                 registers hold the last read, so "every register     ports and the register map behave as in
                 behaves as in release 1.1" does not hold.            release 1.1 (sections 21 and 21.1).
K5     low       The bit-mask registers on ``clk_core`` number 512    Text: section 21.2.                           None (text)
                 (one ``clk_core`` port in each FIFO), not 448.
=====  ========  ===================================================  ============================================  ===========================================

7. Status
=========

The table gives where each finding stands on the routed chip of release 1.0,
for the E rows on that of release 1.1, for the G rows on that of release
1.2, for the H rows on that of release 1.3, and for the K rows on that of
release 1.4.
A finding is closed when its covering test or run has passed.

=====  ======  ======================================================================
ID     Status  Evidence
=====  ======  ======================================================================
R1     closed  ``test=symbols`` passes, on RTL and in gate-level simulation
R2     closed  ``test=backpressure`` passes
R3     closed  model const63 case (2,131 bytes) and ``test=symbols`` const_run case pass
R4     closed  sign-off slack: hold met in every mode at slow and fast; SRAM clocks
               lead their pin registers by 0.68 to 0.92 ns at slow
R5     closed  sign-off drc with density; the floorplan check
R6     closed  floorplan check and sign-off macros check pass
R7     closed  ``test=workload`` gives 17.115 qualities/us; ``test=blocks`` passes
R8     closed  ``test=symbols`` out_of_range case passes
R9     closed  ``test=reset_core`` passes; sign-off crossings pass
R10    closed  ``test=mbist`` passes on RTL and on the final netlist; the planted
               write-enable fault of the model SRAMs is caught (sign-off faults)
R11    closed  ``test=symbols`` run_then_far case passes
R12    closed  ``make check-spares``: worst flop 125.2 um from a cluster
R13    closed  sign-off hold on the interface inputs at slow and fast; clk_if reaches
               the port registers in under 1.8 ns at slow
R14    closed  floorplan check: 77 pads on their sides
S1     closed  ``test=backpressure`` and ``test=blocks`` pass
S2     closed  model double_byte case and ``test=symbols`` pass
S3     closed  ``test=mbist`` passes; sign-off crossings pass
S4     closed  ``test=reset_core`` passes with the phase sweep
E1     closed  ``test=reset_apb`` (clamp_saturate) passes on 1.1 and fails on 1.0;
               sign-off equiv and rtl pass on the 1.1 netlist
E2     closed  ``test=apb`` (revision) passes; reset-from-X on the 1.1 netlist reads
               ID 0x51 and CONFIG 0x15
E3     closed  both flops on ``clk_core`` leaves traced to the pad; sign-off clocks
               and slack pass on 1.1
E4     open    a stated gap of release 1.1: no tester pattern covers the two non-scan
               flops. Closed in release 1.2, whose scan shift simulation passes with
               both flops in the chains (5,794 scan flops)
E5     closed  ``test=reset_apb`` (clamp_presetn) passes on 1.1
E6     closed  ``test=reset_apb`` (clamp_reset) passes on 1.1
E7     closed  ``test=reset_core`` and ``test=reset_apb`` (clamp_reset) pass on 1.1
E8     closed  ``test=reset_apb`` (clamp_race): a clear before, in and after the set
               cycle leaves 1, 1 and 0
E9     closed  ``test=reset_apb`` (clamp_reset) passes on 1.1
G1     closed  leaf cells drive 1 to 5 pins in the release 1.2 layout; sign-off
               clocks pass (slew, typical corner)
G2     closed  sign-off slack passes on release 1.2 in every mode and corner
G3     closed  the trim stage moved ``u_weight1`` from 1.005 to 0.895 ns (clock
               report)
G4     open    the window is judged by the clock report (0.789 to 0.997 ns); the
               trim stage still measures midway between early and late arrivals
               and reads up to 0.05 ns less. Release 1.2 stays so; in release 1.3
               the trim measures late arrivals and agrees with the report within
               2 ps on the ``clk_core`` branches (0.037 and 0.050 ns on the two
               ``clk_if`` branches, whose register sets differ)
G5     closed  sign-off hold +0.103 ns over every mode and corner on release 1.2
G6     closed  140 endpoints in the extracted round; sign-off routing and drc pass
G7     closed  sign-off hold at SRAM pins +0.103 ns on release 1.2
H1     closed  sign-off setup +0.423 ns over every mode and corner on release 1.3;
               clock report leads 0.840 to 0.991 ns at slow (t6: +0.292 ns,
               0.887 to 0.996 ns)
H2     closed  sign-off hold +0.101 ns over every mode and corner with 1,942 hold
               buffers (at most 2,100), on the branch rule of H8 to H12; the four
               layouts on release 1.2's rule took 2,215 to 2,378
H3     closed  sign-off setup +0.423 ns, against +0.439 ns on the layout's own
               global routes; the coder's worst path +0.516 ns
H4     closed  sign-off slack, pulse-width items included, passes in ``func`` and
               ``bist`` at every corner
H5     closed  no skew group was needed: setup closed by synthesis and repair
H6     closed  sign-off lock and frozen (ports, pins, pin order, outline) pass
H7     closed  section 20.4 holds the mixer's rows
H8     open    the allowance still counts whole steps. In the release layout the
               tree stage tried the second-level net for ``u_fifo_out``,
               ``u_model0`` and ``u_weight0`` and moved each back to the pad on
               measured leads of 0.467 to 0.529 ns, so no branch stayed short
H9     closed  section 20.10 states the wanted start and the measure
H10    closed  the second-level net carries three branch buffers and one tree
               buffer; sign-off electrical passes
H11    closed  section 20.10 keeps the half condition and states the buffer
H12    closed  SRAM inputs 1,101 against 1,298, flop data and scan inputs in the
               SRAM wrappers 722 against 803, on the release layout against the
               best layout on release 1.2's rule
K1     closed  the bench's runs pass on the RTL and on the final netlist of release
               1.4 (sign-off bench and gatesim), memory BIST and its planted
               faults included; the workload gives 17.115 again
K2     closed  clock report leads 0.851 to 0.970 ns on every branch of the release
               layout, the trim aiming at 0.94 ns under a ceiling of 0.98 ns
K3     closed  section 21.5 states the stopped clock; the reset-from-X simulation
               finds all 29 gated clocks known from 20 ns after the resets fall,
               on the RTL and the final netlist
K4     closed  sections 21 and 21.1 corrected; the reset-from-X simulation passes
K5     closed  section 21.2 gives 512 and 64
=====  ======  ======================================================================
