.. ===========================================================================
.. signoff_release.rst : sign-off of release 1.0
.. ===========================================================================

========================
Sign-off of release 1.0
========================

1. Runs
=======

Each run below started from an emptied build folder, with ``build/`` linked to
a new folder, and ``make signoff`` built synthesis, layout, GDS and views of
the committed sources, ran the whole sign-off and then the project's own
checks. The table lists the runs that decided something.

=====================  ========  ===============================================================
Run                    Commit    Result
=====================  ========  ===============================================================
``make signoff``, r2   2b62ca7   29 checks passed; antenna failed on one net, record failed
                                 on figures that moved
``make signoff``, r4   9500a19   30 checks passed; record failed on figures that moved; own
                                 checks passed
``--record`` on r4     6bc5788   SIGNOFF PASS, 30 checks; figures written to ``signoff.csv``
``--release`` on r4    8197b9a   SIGNOFF PASS, 31 checks, record compared
=====================  ========  ===============================================================

2. The antenna miss
===================

The r2 run failed one net::

    FAIL  antenna      0 of 1 items passed, 42 s
        fail nets: 1 nets break an antenna rule: net31040 on Metal2 at
        u_core.u_model1.g_macro.u_macro/A_ADDR[3] (ratio 222.05, at most 200.00)

A buffer 285 um above ``u_model1``'s pin edge drove ``A_ADDR[3]`` through a
260 um Metal2 run down to the pin. The router's own antenna check reported no
violation on that net, before and after detailed routing, and a wider repair
margin (45% in place of 20%) left the same route. The blanket SRAM diodes of
the first layout had hidden it. The routing stage now places a diode beside
each SRAM input whose driver stands more than 100 um away (319 diodes), and
sign-off's antenna check passes (trial l10, then r4).

The r2 run also showed that the SRAM leads, set at 0.92 ns on placement
parasitics, reached 1.04 to 1.07 ns on five SRAMs once routed, over the
clock report's 1.0 ns. The tree stage now aims at 0.7 ns, and the r4 leads
are 0.68 to 0.92 ns.

3. Recorded and release runs
============================

The record run wrote the figures of the r4 layout to ``runs/signoff.csv``; a
release run compares its figures with that record, so it came second.

The last lines of the recorded run::

    PASS  drc          3 of 3 items passed, 1376 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 100 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_qualities_per_us=17.115 synth_cells=23488 die_area_um2=9.5172e+06
      core_area_um2=5.2819e+06 cell_area_um2=6.3777e+05 wire_length_um=2.923e+06
      power_mw=125.41 period_ns=9.708 setup_slack_ns=1.4618 hold_slack_ns=0.074626
      timed_endpoints=47053 exceptions=24 excepted_endpoints=7497 max_delays_ns=9.708
    SIGNOFF PASS aubisque: 30 passed; not applicable: frozen, rebuilt, levels, record

The release run (``signoff run signoff/aubisque.toml --release``) then
compared its figures with that record and passed::

    PASS  lvs          27 of 27 items passed, 1215 s
    PASS  routing      6 of 6 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1332 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       1 of 1 items passed, 94 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS aubisque: 31 passed; not applicable: frozen, rebuilt, levels

Both ran DRC without the kit's extra rules, as a release does above 10,000
cells; section 6 gives the run with them.

4. Figures
==========

The table gives the main figures of the release run, against the first
recorded run (layout of commit ``e3baeb0``).

==============================  ==================  ==================
Figure                          First record        Release 1.0
==============================  ==================  ==================
setup slack, worst              +1.428 ns           +1.462 ns
hold slack, worst               +0.069 ns           +0.075 ns
clock slew, typical, worst      148 ps              71 ps
port skew, worst against bound  0.291 of 0.6 ns     0.181 of 0.6 ns
power on the workload           121.6 mW            125.4 mW
IR drop, each rail              0.86% (10.3 mV)     0.99% (11.9 mV)
standard cells                  36,460              32,986
cell area                       647,164 um2         637,770 um2
wire length                     2,580,800 um        2,923,000 um
exceptions, endpoints           23, 7,354           24, 7,497
DRC, LVS, antenna               0, 0, 0             0, 0, 0
Pad.fR markers (not counted)    885                 0
==============================  ==================  ==================

Wire length grew by 13% and power by 3%; neither was broken down by cause.
The one new exception is the shift mode's hold exception on functional
crossings into D pins.

5. Checks outside sign-off
==========================

The project's own checks ran on the r4 layout after sign-off:

::

    SCAN PASS                  (8 chains, 5,792 scan flops, 9 lockup latches)
    XCHECK PASS                (RTL and netlist, every output known 1.0 ns after reset)
    ok    every flop within 150 um of a spare cluster, worst 125.2 um
    ok    every free site is covered
    ok    signal wiring within Metal1-Metal5
    interface clk_if   registers    71 min  1.537 mean  1.601 max  1.662
    ok    utilization 50.1% (cells 566496 um2, SRAMs 1814670 um2, core less keep-out 4753716 um2)
    check_floorplan: all passed

``make views`` read back all 22 views (``views.rst``). The extra DRC rules and
the strict antenna deck on the release GDS are given in section 6.

6. Extra rules and strict antennas on the release GDS
=====================================================

``signoff run signoff/aubisque_extra.toml --only drc`` on the release GDS
passed in 3,172 s with no marker in any deck, the extra ones included, and
with no Pad.fR marker to note::

    PASS  drc          3 of 3 items passed, 3172 s
    extra0.log: Number of DRC errors for maximum rule set: 0
    (extra1 to extra5 likewise)

``make antenna-strict`` on the release GDS::

    antenna_strict: deck ran 1941 s, exit 0
    antenna_strict: 0 markers over a ratio of 220 (or of unknown ratio), 0 between 200 and 220
    ANTENNA PASS
