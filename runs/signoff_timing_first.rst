.. ===========================================================================
.. signoff_timing_first.rst : first sign-off timing runs on the routed chip
.. ===========================================================================

=========================================
First sign-off timing on the routed chip
=========================================

1. Runs
=======

``signoff run signoff/aubisque.toml --only timing`` on ``build/layout/final.def``,
three times: on the first routed layout (commit ``0b145b0``), after the net
names and port budgets were mended, and after the clocks were propagated in
the flow (commit ``5c4591f``). Each run extracts parasitics afresh and times
``func``, ``shift`` and ``bist`` at the slow, typical and fast corners.

2. Findings and fixes
=====================

Parasitics. 451 of 33,870 loaded nets had no parasitics::

    fail slow_1p08V_125C: 451 of 33870 loaded nets have no or partial parasitics
    (unrouted or open?): clk_core_sram_root0, clk_core_sram_root1, ...

The timer's log showed ``pin u_fifo_in_clk_if_branch_late0_6_delay:10 not
found``: the SRAM clock branches and the spare tie cells had nets named exactly
like their cells, so the parasitics reader took each net's inner nodes for
pins of the cell. The flow now names those nets with a ``_net`` suffix.

Port budgets. Every interface and APB port failed the budget check::

    fail input_delay/func: in_data[0] ...: [3.769, 10.77] ns against the pin edge
    at slow_1p08V_125C (min at most 2, max at least 9)

The constraints had counted the budgets from the mean clock arrival at the
registers, which moves them by the tree's insertion (1.77 ns on ``clk_if``).
The ports are system-synchronous and the specification times them against
the clock pad, so the delays now count from the pad edge.

Ideal clocks in the flow. With the first two fixed, hold failed in every mode::

    fail hold/func/slow_1p08V_125C: -0.49159 ns (at least 0),
    u_core.u_ctx.write_pointer[9]$_DFF_PN0_/Q to u_core.u_model3.a_addr_q[0]$_DFF_P_/SCD;
    137 of 13052 endpoints miss, by 18.28 ns in all

The path is a scan connection into an SRAM pin register, whose clock the tree
delays by 0.6 ns so that the SRAM clock leads it. The flow's own report gave
+0.53 ns on the same path, with ``clock network delay (ideal)``: reading the
constraints again after the tree had left the clocks ideal, so every stage
from the tree on had repaired against ideal clocks. The clock definitions now
propagate the clocks once the tree is built.

3. Figures
==========

The table gives the timing group's result in each run.

==========================  ============  ============  ============
Figure                      First run     Second run    Third run
==========================  ============  ============  ============
parasitics items passed     0 of 3        3 of 3        3 of 3
sdc items passed            28 of 34      34 of 34      34 of 34
worst setup slack (ns)      +1.529        +1.283        +1.509
worst hold slack (ns)       +0.082        -0.492        +0.016
slack items passed          60 of 60      51 of 60      60 of 60
==========================  ============  ============  ============

4. Not checked
==============

The hold margin left at the slow corner is 16 ps. The first run's hold figure
was read with 451 nets unannotated and is not comparable. Power, IR drop and
the decks were not part of these runs.
