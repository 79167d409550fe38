.. ===========================================================================
.. releases.rst : releases 1.0 to 1.4 with their figures and runs
.. ===========================================================================

========
Releases
========

Aubisque has five releases on one die, pad ring and pinout. Release 1.0 is
the first signed-off layout, release 1.1 a metal-only functional change of
it, release 1.2 release 1.1's logic laid out again for routability, release
1.3 a 120 MHz grade of release 1.2, and release 1.4 release 1.1's function
with clock gates on release 1.2's die. Each section gives a release's
targets against its measured figures, the runs that gave them and the items
left open, newest release first. Each release has its own run record in
``runs/``.

1. Release 1.4, the clock-gated chip
====================================

Release 1.4 is release 1.1's function at 103 MHz with 29 clock gates on the
registers that load rarely, and without the SRAM wrappers' bit-mask pin
registers, whose pins are now tied high. It is laid out again on release
1.2's die, pads, bond pads and pinout, so package, board and host software
stay as they are (specification, section 21). ``CONFIG`` reads 0x15, and the
workload gives release 1.2's output stream in the same cycles (17.115
qualities/us). The gates are the kit's integrated gate with test enable,
instantiated behind the ``clock_gate`` wrapper: the BIST registers of each
SRAM wrapper and the BIST controller open with BIST, write-data registers
with a write, capture registers after a read, and the APB status snapshot
with a take. ``scan_en`` opens every gate in shift. The choice rests on the
clock gating report (``runs/clock_gating_analysis.rst``), and the record is
``runs/release_1p4.rst``. Section 21 was reviewed before any layout of the
corrected netlist (design review, section 6).

The layout is that of the sources of commit ``2599ea4`` (final DEF md5
``711db98c``, run t9 of the record), release 1.2's flow with the settings of
``flow/r14.tcl``. ``signoff run signoff/aubisque_r14.toml --record`` gave
SIGNOFF OPEN with 30 checks passed and wrote the figures to
``runs/signoff.csv`` (commit ``8723900``); the one open item is the mutant
bar, so release 1.4 is **not signed off**. ``--release`` then compared the
record and ended SIGNOFF FAIL on the mutant bar alone (31 checks passed).
The other targets are measured by ``make r14-own-checks`` on the same
layout.

=============================================  ===================  ===================  ==============
Target                                         Release 1.2          Release 1.4          Run
=============================================  ===================  ===================  ==============
Power on the workload (at most 115.0 mW)       122.6 mW             110.9 mW             sign-off goals
Worst setup, every mode and corner (>= +1.3)   +1.498 ns            +1.580 ns            sign-off goals
Worst hold, every mode and corner (>= +0.1)    +0.103 ns            +0.114 ns            sign-off goals
Routed wire (at most 2,650,000 um)             2,512,918 um         2,523,300 um         sign-off goals
Throughput on the workload, the same cycles    17.115               17.115               sign-off bench
Static drop at the workload (limit 1.6%)       0.869%, 0.968%       0.800%, 0.854%       sign-off ir
Final global-route overflow (at most 10)       1 track, 94%         4 tracks, 95%        ``layout-targets``
Standard cells, no fill or decap (<= 34,500)   33,347               32,765               ``layout-targets``
Hold buffers (at most 2,100)                   2,056                1,958                ``layout-targets``
Quiet ``clk_core`` flops on a free clock       1,906                166                  ``r14-clock-gates``
(at most 170)
SRAM clock lead (0.6 to 1.0 ns, slow)          0.789 to 0.997 ns    0.851 to 0.970 ns    ``clock-report``
Clock slew at register pins (<= 150 ps, typ)   135.9 ps             115.8 ps             sign-off clocks
Scan (0 outside, 8 chains within 10%, gates    0, 722 to 732        0, 651 to 662, 29    ``layout-targets``,
open in shift)                                                      gates on scan_en     ``r14-clock-gates``
Spare clusters wholly unused, flop reach       103 of 103, 130.6    102 of 102, 131.4    ``layout-targets``
                                               um                   um
=============================================  ===================  ===================  ==============

Met on the layout: every target above. The gated and removed registers took
7.9 mW off the flops and 3.3 mW off the clock tree, and 99.26% of the clock
edges at the 1,291 gated flops are suppressed on the workload. The tree's
insertion at the free ``clk_core`` registers grew by 0.39 ns, since the tree
builder balances each gate's branch with the free leaves; the gates' enable
checks keep +3.701 ns setup and +0.239 ns hold, and the worst SRAM read is
+1.935 ns against release 1.2's +1.870 ns. Also run on the layout: the
kit's extra DRC rules (0 markers), the strict antenna deck (0 markers),
``make r14-views`` (16 views, 24 read-backs) and ``make r14-own-checks``
(all pass), and CI from a clean clone of ``8723900`` with an empty ``HOME``
(PASS in 11 minutes 16 seconds alone on the machine, and in 18 minutes 20
seconds with ``make signoff``, the release sign-off run and the strict
antenna deck beside it). ``make signoff``
from a clean clone of ``8723900`` with a new build folder and an empty
``HOME`` gave the five final DEFs (``a1f82fad``, ``222ec1d9``,
``0b126576``, ``2e45dd79``, ``711db98c``), SIGNOFF PASS for releases 1.0
(31 checks), 1.1 (32), 1.2 (32) and 1.3 (32), SIGNOFF OPEN for 1.4 (31
passed, the mutant bar open) and passing own checks on all five layouts,
in **2 hours 19 minutes**, with the release sign-off run, CI and the strict
antenna deck beside it for its first 40 minutes (record, section 8). Open
at release 1.4:

- The mutant bar: 25 of 30 mutants of the draw over all modules are caught
  against 26. No valid test shows any of the five survivors. Four are
  release 1.1's survivors or their twins, for the reasons of the mutants
  record (``runs/mutants.rst``, section 3). The fifth puts ``u_model1``'s
  BIST gate on the inverted clock, which moves every BIST access of that
  SRAM and its compare one edge earlier. ``make r14-survivor-outputs`` runs
  the bench's twelve runs on the sources and on a copy with that change and
  finds every chip output the same at every change in all twelve, while the
  macro's BIST pins move (mutants record, section 6.1). That covers those
  runs' inputs, not all inputs. The row stands in ``signoff/pending``.
- The hold buffers of the last three routed runs spread from 1,550 to 1,958
  between layouts; the release layout lies 142 under the target, less than
  half that spread, so a rebuild after any change may exceed 2,100.
- The quiet flops on a free clock number 166 against at most 170; they are
  listed by kind with their reasons in the record, section 3.4.
- The FIFOs' ``clk_if`` ports take no gate, since gates there took the
  ``clk_if`` input registers past their 1.8 ns of insertion (record,
  section 2).
- Every item open at release 1.3 stays open for the grade, and the grade is
  not rebuilt with the gates.

2. Release 1.3, the 120 MHz grade
=================================

Release 1.3 is a second grade of the chip whose core clock runs at 8.333 ns
(120 MHz), which codes 20.0 M qualities/s at one decision per cycle, on
release 1.2's die, pads, bond pads and pinout (specification, section 20). The
interface and APB clocks, port budgets, modes and scan shift are release
1.2's, so package, board and host software stay as they are. The logic is
release 1.1's, synthesized again at 8.333 ns and proved equal to its RTL, and
``CONFIG`` reads 0x15. The layout is release 1.2's flow with the settings of
``flow/r13.tcl`` read after ``flow/r12.tcl``: repair aims at +0.3 ns, the
SRAM lead trim measures each lead as the clock report does, aims at 0.965 ns
and also runs in the route stage ahead of its hold repair, and an SRAM's
clock branch may start on a later net of the register tree, with a tap
buffer of its own, where the lead that the tree stage measures allows it.
Section 20 was reviewed before the grade's first layout was built, and the
branch rule after the layout that carries it (design review, section 5).
The record is ``runs/release_1p3.rst``.

The layout is that of the sources of commit ``1845d17`` (final DEF md5
``2e45dd79``, run t8 of the record). ``make signoff`` from a clean clone of
``c60daeb`` with a new build folder and an empty ``HOME`` gave the same
four final DEFs (``a1f82fad``, ``222ec1d9``, ``0b126576``, ``2e45dd79``),
SIGNOFF PASS for releases 1.0 (31 checks), 1.1 (32), 1.2 (32) and 1.3
(32), and passing own checks on all four layouts, in **1 hour 51 minutes**
of wall time, with the working build's extra DRC rules beside it from its
4th to its 26th minute and the strict antenna deck and the extra DRC rules
beside its last 16 and 9 minutes (record,
section 8). On the layout ``signoff
run signoff/aubisque120.toml --record`` gave SIGNOFF PASS (31 checks) and
wrote the figures to ``runs/signoff.csv`` (commit ``c60daeb``), and
``--release`` then gave **SIGNOFF PASS** (32 checks, the record
compared). The configuration takes the grade's locked limits, keeps release
1.2's ports, pins, pin order and outline in its ``[frozen]`` table, and
holds the sign-off figures below as goals. The other targets are measured
by ``make r13-own-checks`` on the same layout.

=============================================  =====================  =====================  ====================
Target                                         Release 1.2            Release 1.3            Run
=============================================  =====================  =====================  ====================
Worst setup, every mode and corner (>= +0.2)   +1.498 ns (+0.123 ns   +0.423 ns              sign-off goals
                                               at 8.333 ns)
Worst hold, every mode and corner (>= +0.1)    +0.103 ns              +0.101 ns              sign-off goals
Throughput on the workload (>= 19.8 per us)    17.115                 19.938                 sign-off bench
Power on the workload (at most 146.0 mW)       122.6 mW               142.3 mW               sign-off goals
Routed wire (at most 2,650,000 um)             2,512,918 um           2,601,481 um           sign-off goals
Static drop at the workload (limit 1.6%)       0.869%, 0.968%         1.02%, 1.13%           sign-off ir
Final global-route overflow (at most 10)       1 track                9 tracks, 99%          ``layout-targets``
Standard cells, no fill or decap (<= 35,000)   33,347                 33,540                 ``layout-targets``
Hold buffers (at most 2,100)                   2,056                  1,942                  ``layout-targets``
                                                                                             all passed
SRAM clock lead (0.7 to 1.0 ns, slow)          0.789 to 0.997 ns      0.840 to 0.991 ns      ``clock-report``
Clock slew at register pins (<= 150 ps, typ)   135.9 ps               137.9 ps               sign-off clocks
Scan (0 outside, 8 chains within 10%)          0, 722 to 732          0, 722 to 732          ``layout-targets``,
                                                                                             ``scan-shift``
Spare clusters wholly unused, flop reach       103 of 103, 130.6 um   104 of 104, 127.9 um   ``layout-targets``
=============================================  =====================  =====================  ====================

Met on the grade's layout: every target above, with no RTL change, since
synthesis at 8.333 ns and repair at +0.3 ns closed the mixer's product sum
(+0.586 ns) and update (+0.506 ns) and the coder's range update (+0.516 ns);
the worst SRAM read, now the bound, is +0.423 ns. The first release layout
(t6, commit ``0d790a4``) missed the hold buffer target with 2,215 after four
attempts; the fifth, the branch rule above, gave 1,942, and the target's row
has left ``signoff/pending``. The trim stage measures the leads as the clock
report does and agrees with it to the picosecond on the ``clk_core`` branches
(design review, G4). Also run on the layout: the kit's extra DRC rules (0
markers, 2,748 s) and the strict antenna deck (0 markers over 200, 2,081 s),
what ran beside each not recorded, ``make ci`` from a clean clone of
``c60daeb`` with an empty ``HOME`` (PASS, 863 s, with the extra DRC rules and
the antenna deck beside it; 897 s on an idle machine for the first release
layout's sources), ``make r13-views`` (16 views, 24 read-backs, PASS, with a
bench case at 8.333 ns on the simulation netlist and the LVS netlist equal to
sign-off's database) and ``make r13-own-checks`` (PASS, the layout targets
"all passed"). Open at release 1.3:

- Part of the fall in hold buffers from t6 to t8 is variation between
  layouts: only ``u_weight1``'s branch changed its start, while SRAMs whose
  branches kept theirs moved by up to 133 buffers (record, section 3.2). No
  second layout on t8's settings was built to measure the spread, so a
  rebuild after any change may land over 2,100 again.
- The tree stage's length allowance counts whole 700 um steps (design
  review, H8); its measured lead catches the branches that the allowance
  lets through.
- On the two ``clk_if`` branches the trim stage and the clock report count
  different pin registers and read 0.097 and 0.031 ns apart; both leads are
  inside the window.
- The grade's registers read as release 1.2's (``CONFIG`` 0x15), so
  software cannot tell the grades apart from the chip.
- Every item open at release 1.2 stays open, except the lead measure above.

3. Release 1.2
==============

Release 1.2 is release 1.1's logic laid out again on every layer, on the same
die, pads, bond pads and pinout (specification, section 19). ``CONFIG`` reads
0x15, as in 1.1. The layout scripts are release 1.0's with the settings of
``flow/r12.tcl`` read after ``flow/config.tcl``: the placer keeps its repair
buffers and aims at a lower routing target, delay cells on the leaves of an
SRAM's pin registers make up a short clock lead (at most five clock pins
each), the tree stage aims the lead at 0.9 ns and a trim stage sets it again
on the routed database (``flow/trim.tcl``), hold is repaired on global routes
with 50 ps more margin, and a last round on sign-off's extracted parasitics
delays the endpoints still short (``flow/hold.tcl``). The two flops of the
1.1 change are ordinary scan flops. The record is ``runs/release_1p2.rst``.

The layout is that of the sources of commit ``a6d3b35`` (final DEF md5
``0b126576``). ``make signoff`` from a clean clone of ``70ce273`` with an
emptied build folder and an empty ``HOME``, alone on the machine, gave the
same three final DEFs (``a1f82fad``, ``222ec1d9``, ``0b126576``), SIGNOFF PASS
for releases 1.0 (30 checks), 1.1 (31) and 1.2 (31), and passing own checks on
all three layouts, in **67 minutes 58 seconds** of wall time (record, section
10). On that layout ``signoff run signoff/aubisque_r12.toml --record`` gave
SIGNOFF PASS (31 checks, figures written to ``runs/signoff.csv`` at commit
``073f278``), and ``--release`` then gave **SIGNOFF PASS** (32 checks, the
record compared). The configuration takes the same locked limits, keeps
release 1.1's ports, pins, pin order and outline in its ``[frozen]`` table,
and holds the four sign-off figures below as goals. The other targets are
measured by ``make layout-targets`` and ``make clock-report`` on the same
layout.

=============================================  =====================  =====================  ====================
Target                                         Release 1.1            Release 1.2            Run
=============================================  =====================  =====================  ====================
Final global-route overflow (at most 10)       283 tracks             1 track on 1 edge      ``layout-targets``
Tightest routing area (at most 100%)           104%                   94%                    ``layout-targets``
Routed wire (at most 2,650,000 um)             2,924,710 um           2,512,918 um           sign-off goals
Power on the workload (at most 123.0 mW)       125.42 mW              122.6 mW               sign-off goals
Worst hold (at least +0.100 ns)                +0.074 ns              +0.103 ns              sign-off goals
Worst setup (at least +1.300 ns)               +1.462 ns              +1.498 ns              sign-off goals
Hold buffers (at most 1,500)                   2,239                  2,056, missed          ``layout-targets``
                                                                                             passed, 1 open
Standard cells, no fill or decap (<= 33,500)   32,986                 33,347                 ``layout-targets``
Flops outside the chains (0, chains within     2                      0; 722 to 732 flops    ``layout-targets``,
10%)                                                                                         ``scan-shift``
Spare clusters wholly unused, flop reach       103 of 106             103 of 103, 130.6 um   ``layout-targets``
SRAM clock lead (0.6 to 1.0 ns, slow)          0.68 to 0.92 ns        0.789 to 0.997 ns      ``clock-report``
Clock slew at register pins (<= 150 ps, typ)   passed                 135.9 ps               sign-off clocks
=============================================  =====================  =====================  ====================

Met on the release 1.2 layout: every target above but the hold buffers, the
scan gap of release 1.1 (both flops in the chains), the fully unused spare
clusters, the SRAM lead trimmed after routing, the clock slew at register pins
(split leaf delay cells, record section 4), the review of the changed clock
text (``doc/design_review.rst``, section 4), the SRAM branches' power (4.19 mW
from 834 cells, against 5.43 mW from 927), the pclk edge at which an APB write
takes effect and the outcome of a write that meets a flag set (the interface
document, section 3.3), and the shift mode's crossing entries, which release
1.2 does not need since its crossing check skips the mode with every register
shifting. Also run on it: the kit's extra DRC rules (0 markers, 2,687 s, what
ran beside it not recorded), ``make r12-views`` (16 views, 24 read-backs,
PASS, with a bench case on the simulation netlist and the LVS netlist equal to
sign-off's database), the strict antenna deck (0 nets over 200) and ``make
r12-own-checks`` (PASS, the hold buffer target open). ``make ci`` passed in
750 s on a clean clone of ``9a53b22`` with an empty ``HOME`` on an idle
machine. Open at release 1.2:

- The hold buffer target: 2,056 against at most 1,500 after five attempts,
  the SRAMs' input hold at the fast corner against a lead that the window
  holds under 1.0 ns at the slow corner (``signoff/pending``, record section
  6).
- The trim stage measures the lead midway between early and late arrivals,
  while the clock report, which judges the window, takes late arrivals with
  the derates and reads up to 0.05 ns more, so the highest lead ends at
  0.997 ns (design review, G4).
- A clamp taken between the release of ``presetn`` and the first snapshot is
  placed by no case, and with the testbench locked for this release it stays
  so.
- Every item open at release 1.0 stays open, except the 100 ps hold aim and
  the SRAM lead trim, which the release 1.2 layout meets.

4. Release 1.1
==============

Release 1.1 sets ``STATUS.clamp`` on every clamp event after the first snapshot
that follows ``presetn``, also once ``CLAMP_COUNT`` has saturated at 255, and
``CONFIG`` bits 7:4 read the revision (0x15 in 1.1, 0x05 in 1.0; the interface
document, sections 4 and 4.1). It is a metal-only change of the routed release
1.0 database: ``eco/clamp_eco.tcl`` finds its taps by query, takes ten spare
cells of three clusters (two flops on the ``clk_core`` tree and eight gates),
and routes only the 25 nets whose pins change. No cell is added, moved,
resized or removed, and the base layers and their fill are those of 1.0. The
RTL and testbench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, applied
to copies under ``build/eco/``; release 1.0 is rebuilt unchanged. The design
and the record of the change are in the specification (section 18) and
``runs/release_1p1.rst``.

The sources of release 1.1 are those of commit ``3edca0c`` (change frozen at
``62d1b77`` for the RTL patch and ``6b6234b`` for the stage), on the release
1.0 layout that ``make signoff`` rebuilt from an emptied build folder at
``96e5ac8`` (SIGNOFF PASS, 31 checks, the record compared). On that layout
``signoff run signoff/aubisque_eco.toml --record`` gave SIGNOFF PASS (31
checks, figures written to ``runs/signoff.csv`` at commit ``5619a8d``), and
``--release`` then gave **SIGNOFF PASS** (32 checks, the record compared).
Every figure below comes from the recorded run unless its row names another.

==========================================  ==============================  ==================================
Target                                      Measured                        Run
==========================================  ==============================  ==================================
Cells added, moved, resized, removed        0, 0, 0, 0                      sign-off frozen and goals
Nets rerouted (plan: 25)                    25, all of them planned         sign-off goals, ``make eco-routes``
Setup and hold, every mode and corner       +1.462 ns, +0.074 ns            sign-off slack
Slack through the new cells                 +5.543 ns setup, +0.183 ns      ``make eco-timing``
                                            hold
Port skew, port budgets                     unchanged to 0.1 ps             sign-off clocks and slack
Power, static drop                          125.4 mW, 0.996%                sign-off power, ir
Spare cells left                            414 gates and flops; every      ``make check-spares``
                                            flop within 125.2 um of a
                                            cluster with unused cells
DRC with extra rules, strict antenna        0, 0                            ``aubisque_extra.toml``,
                                                                            ``make antenna-strict``
Cases of the change                         fail on 1.0, pass on 1.1        ``make eco-cases``, sign-off bench
Gate-level, scan shift, reset from X        pass on the 1.1 netlist         sign-off gatesim, own checks
==========================================  ==============================  ==================================

Closed at release 1.1: the change, its review (``doc/design_review.rst``,
section 3), its cases and its own sign-off configuration
(``signoff/aubisque_eco.toml``, with a ``[frozen]`` table and the change's
goals). Also closed, on release 1.0's layout: the 20 worst setup endpoints
of each mode are named (the mixer loop holds 19 of func's), the clock skew is
split into the tree's own (0.202 ns at slow) and the SRAM branches' intended
lead (``hold_margins.rst``), the global router's overflow is given (283
tracks), the growth of wire and power since the first layout is broken down
(``wire_power.rst``), the views' simulation netlist runs a bench case and its
LVS netlist equals sign-off's database (``views.rst``), and the keep-out is
checked on the routed DEF. Open at release 1.1:

- The two new flops are outside the scan chains, so scan leaves the faults of
  those flops and of the gates that only they drive untested, and test
  generation must take them as unknown sources (specification, section 18.3).
- Every item open at release 1.0 stays open.

5. Release 1.0
==============

Release 1.0 is the layout built by ``make signoff`` from an emptied build
folder with the sources of commit ``6bc5788`` (RTL frozen at ``6aab033``). On
that layout ``signoff run signoff/aubisque.toml --record`` gave SIGNOFF PASS
(30 checks) and wrote the figures to ``runs/signoff.csv`` (commit
``8197b9a``), and ``signoff run signoff/aubisque.toml --release`` then gave
**SIGNOFF PASS** (31 checks, the record compared). The project's own checks
and ``make views`` passed on the same layout. The run record is
``runs/signoff_release.rst``. Every figure below comes from those runs unless
its row names another.

The table gives each target against its measured result.

=========================================  ======================  =====================  ==============================
Target                                     Specification           Measured               Run
=========================================  ======================  =====================  ==============================
Throughput                                 >= 17.0 qualities/us    17.115                 sign-off bench, ``workload``
Setup, 9.708 ns, every mode and corner     >= 0                    +1.462 ns (slow)       sign-off slack
Hold, every mode and corner                >= 0                    +0.075 ns (fast)       sign-off slack
Instances (standard cells, no fill or      about 31,000            32,986                 ``make cell-classes``,
decap)                                                                                    ``runs/cell_budget.rst``
Utilization (cells and SRAMs over core     52%                     50.1% placed,          ``make check-floorplan``;
less keep-out)                                                     51.6% routed           sign-off cell area
Core and die                               fixed at RTL freeze     2,298.24 um,           sign-off goals
                                                                   3,085 um square
Keep-out, one tenth of the core, NE        clear                   clear                  ``make check-floorplan``
Pads                                       77, sides as planned    77, sides as planned   ``make check-floorplan``
Scan                                       8 chains within 10%     721 to 732 flops,      ``make scan-shift`` on the
                                                                   all shift              final netlist
Memory BIST                                passes on the netlist   passes                 sign-off gatesim and faults
Routing layers                             Metal1 to Metal5        Metal1 to Metal5       ``make check-layers``
Static IR drop at 1.25 times full load     <= 2% per rail          VDD 1.24%, VSS 1.24%   sign-off ir, scaled by 1.25
Power on the workload                      (130 mW planned)        125.4 mW               sign-off power
Decap in every free site                   every site              every site             ``make check-decap``
Spare cells                                every flop <= 150 um    125.2 um worst         ``make check-spares``
``clk_if`` insertion at port registers     < 1.8 ns (slow)         1.54 to 1.66 ns        ``make clock-report``
SRAM clock lead                            0.6 to 1.0 ns (slow)    0.68 to 0.92 ns        ``make clock-report``
Antenna, DRC, LVS on the final GDS         0                       0                      sign-off antenna, drc, lvs
Coverage                                   90% lines, branches     99.8%, 99.3%           sign-off coverage
Mutants                                    85% and 70%             86.7%, 75%             sign-off mutants
=========================================  ======================  =====================  ==============================

The static drop is 0.99% (11.9 mV) on each rail at the workload's power, with
each rail fed at its five pads. The specification allows 2% at 1.25 times
full-load power; the workload codes at the full rate, and scaled by 1.25 the
drop is 1.24% on each rail. The chip is implemented flat, so the whole
allowance belongs to this one level.

5.1 Closed and open at release 1.0
----------------------------------

Closed at release 1.0, each with its record in ``runs/``:

- The outline is held by the locked goals (core and die area).
- The kit's extra DRC rules and the strict antenna deck ran once on the final
  GDS (``drc_antenna_pads.rst``).
- Every bond pad has 7 um of exit metal, so rule Pad.fR is met with the die
  unchanged; the 885 markers of the first layout are gone.
- The placeholder's input ``enable`` has an antenna diode beside it, and its
  LEF states the gate area that the real monitor may present.
- The cell count is broken down by class, and the buffers that the placer
  kept and the blanket SRAM pin diodes were removed (``cell_budget.rst``).
- Port skew keeps at least 0.419 ns to its bound on every clock
  (``hold_margins.rst``).
- The hand-off views are built and read back (``views.rst``), and the
  testability measures pass (``testability.rst``).

Open, with ``signoff/pending`` holding no row, since no locked limit is
missed:

- Hold is +75 ps at worst, under the 100 ps aimed at, at SRAM pins at the fast
  corner. The SRAM clock leads are not trimmed after routing, which would let
  the tree stage aim higher (``hold_margins.rst``).
- Hold buffers number 2,239, four fifths of them at SRAM inputs, for the same
  reason (``cell_budget.rst``).
- Nine mutants survive (four of 30 over all modules, five of 20 in control
  logic). No test within the specification shows them; one is proved
  equivalent and the other proofs end in a difference at an SRAM pin or
  undecided (``mutants.rst``).
- The process monitor's power and views are the placeholder's until the real
  cell lands.

6. Hand-off views
=================

``make views`` builds every view from the final routed database into
``build/views/`` and reads each one back with the tool that would consume it
(``runs/views.rst``). Views are built, not committed. The table lists them.

=======================================  ===========================================================
View                                     File in ``build/views/``
=======================================  ===========================================================
Merged GDS with pads, bond pads, SRAMs,  ``aubisque.gds``
placeholder, seal ring and fill
Netlist for LVS, with supply pins        ``aubisque_lvs.v``
Netlist for simulation                   ``aubisque.v``
SPEF at max, nom and min RC              ``aubisque_max.spef``, ``aubisque_nom.spef``, ``aubisque_min.spef``
SDC for each mode, propagated clocks     ``aubisque_func.sdc``, ``aubisque_shift.sdc``, ``aubisque_bist.sdc``
Abstract of the chip                     ``aubisque.lef``
Timing models, one corner a session      ``aubisque_slow_1p08V_125C.lib``, ``aubisque_typ_1p20V_25C.lib``,
                                         ``aubisque_fast_1p32V_m40C.lib``
Pinout from the DEF                      ``aubisque_pinout.csv``, ``aubisque_pinout.rst``
Scan chains from the netlist             ``aubisque_scan.txt``
=======================================  ===========================================================

Sign-off report excerpts are in ``runs/signoff_release.rst``.

7. Make targets
===============

The tools are named in ``tools/README.rst``. The project needs the machine's
``signoff`` command, which is the project's sign-off, and the IHP SG13G2 kit
under ``$PDK_ROOT``. ``build/`` holds every product and is not committed.
The table lists the make targets.

==============================  ==================================================
Command                         What it does
==============================  ==================================================
``make ci``                     the test command: model check, lint, sign-off of
                                lock, design, bench, coverage and mutants of
                                release 1.0's sources, of release 1.1's
                                (which 1.2 and 1.3 share) and of release 1.4's,
                                the release 1.1 cases on both RTLs, the grade's
                                bench at 8.333 ns, and release 1.4 through
                                placement with its stage checks, equivalence
                                of the placed netlist, the early sign-off, the
                                floorplan check, scan shift and reset from X
                                with every gated clock, and the output
                                comparison of release 1.4's survivor 1;
                                22 min 14 s from a clean clone of
                                ``3776846`` alone on a machine of 15 cores
                                (``runs/handoff.rst``, section 3)
``make signoff``                the five releases from the sources (1.0, the
                                1.1 change on it, 1.2, the 1.3 grade, 1.4),
                                their sign-offs (1.4, 1.0 then 1.1, beside 1.2
                                then 1.3) and the project's own checks of each
                                final layout; 2 h 19 min from a clean clone
                                of ``8723900`` (15 cores, 47 GB), with other
                                runs beside it for its first 40 minutes, and
                                5 h 05 min from a clean clone of ``2ef9d6c``
                                alone on another machine of the same size
                                (``runs/handoff.rst``, section 1)
``make r14-layout``             release 1.4's layout, ``make r14-gds`` its GDS
``make r14-own-checks``         the own checks, floorplan check, layout targets
                                and clock gate checks on release 1.4's layout
``make r14-gate-timing``        release 1.4's gate enable checks and worst SRAM
                                read in every mode at slow and fast
                                (``make r12-sram-read`` for release 1.2's read)
``make r14-views``              the hand-off views of release 1.4, read back
``make r14-survivor-outputs``   the bench's twelve runs on release 1.4's sources
                                and on a copy with survivor 1 of its mutant
                                draw, every chip output compared
``make port-budgets``           the port budgets of releases 1.2, 1.3 and 1.4
                                from their layouts and sign-off parasitics
                                (``PORT_BUILD``)
``make gating-analysis``        the clock gating report from release 1.2's power
                                check and workload activity
``make r13-layout``             the grade's layout, ``make r13-gds`` its GDS
``make r13-own-checks``         the own checks, floorplan check and layout
                                targets on the grade's layout
``make r13-views``              the hand-off views of the grade, read back
``make r13-branch-taps``        the taps that the tree stage weighs for each
                                SRAM clock branch of the grade
                                (``make r12-branch-taps`` for release 1.2)
``make r13-sram-hold-paths``    the worst hold path into each SRAM's data
                                inputs of the grade at the fast corner, or one
                                path (``FROM``, ``TO``) at
                                ``R13_PATHS_CORNER``
``make r12-layout``             the release 1.2 layout, ``make r12-gds`` its GDS
``make r12-own-checks``         the own checks, floorplan check and layout
                                targets on the release 1.2 layout
``make r12-views``              the hand-off views of release 1.2, read back
``make layout-targets``         overflow, fill, hold buffers, cells, chains and
                                spares of a final layout (``TARGETS_DIR``)
``make congestion-pictures``    the congestion pictures of releases 1.1, 1.2,
                                1.3 and 1.4
``make routed-picture``         the layout pictures of releases 1.2, 1.3 and
                                1.4, reduced
``make eco-layout``             the release 1.1 stage on the release 1.0 database
``make eco-gds``                the release 1.1 GDS
``make eco-own-checks``         the own checks, routes and timing of release 1.1
``make eco-cases``              each release 1.1 case on 1.0 (must fail) and 1.1
``make eco-views``              the hand-off views of release 1.1 and their
                                read-back
``make views``                  the hand-off views and their read-back
``make layout``                 floorplan to the routed, decapped final database
``make gds``                    merged GDS with seal ring, exit metal and fill
``make antenna-strict``         the strict antenna deck on the final GDS
``make testability``            SCOAP measures of the final netlist in test mode
``make cell-classes``           standard cells by class, placed and routed
``make mutant-proofs``          equivalence proofs of the surviving mutants
``make model``                  reference model round trip on every case
==============================  ==================================================

The kit's extra DRC rules run with ``signoff run signoff/aubisque_extra.toml
--only drc --out FOLDER``.
