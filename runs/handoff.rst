.. ===========================================================================
.. handoff.rst : the runs behind the hand-off of releases 1.0 to 1.4
.. ===========================================================================

=============
Hand-off runs
=============

This record gives the runs behind the README's figures at the hand-off:
``make signoff`` from a clean clone (section 1), the port budgets and the
output comparison of release 1.4's survivor 1 on that run's build (section
2), and CI as a new user runs it (section 3). Section 4 lists what was not
done. The layouts, constraints, flow settings and RTL are those of the
releases; nothing that builds a layout or a sign-off input changed after
release 1.4.

1. make signoff from a clean clone
==================================

``make signoff`` ran from a clean clone of ``2ef9d6c`` into a new, empty
build folder, on a machine of 15 cores and 47 GB, with the machine's own
``HOME``. No other tool ran on the machine while it ran; documents were
edited beside it. It started at 11:01:53 and built the five layouts and their
GDS by 11:49:31 (47 minutes 38 seconds). Their final DEFs are those of the
releases:

=======  ================================  ====================================
Release  Final DEF                         md5
=======  ================================  ====================================
1.0      ``build/layout/final.def``        ``a1f82fad0e14f38aae5b38b44d33d1f0``
1.1      ``build/eco/layout/final.def``    ``222ec1d98498ea4e2ae44e72ced03318``
1.2      ``build/r12/layout/final.def``    ``0b12657658745ddc2f3a27268a2bee75``
1.3      ``build/r13/layout/final.def``    ``2e45dd79ce17a029b9d21a79fdab6e25``
1.4      ``build/r14/layout/final.def``    ``711db98cf04309402d6253b9bc91101c``
=======  ================================  ====================================

The sign-offs then ran in two chains, releases 1.4, 1.0 and 1.1 beside 1.2
and 1.3, with the own checks of releases 1.0, 1.2 and 1.3 beside them and
those of releases 1.4 and 1.1 after them. The table gives each sign-off's
last line and when it ended, and the own checks' result.

=======  =============================================  ========  ====================================
Release  Sign-off                                       Ended     Own checks
=======  =============================================  ========  ====================================
1.4      SIGNOFF OPEN (not signed off): 31 passed;      13:46:42  pass; layout targets and gate checks
         open: mutants                                            "all passed"
1.2      SIGNOFF PASS: 32 passed                        13:45:32  pass; layout targets "passed, 1 open"
                                                                  (the hold buffer row of
                                                                  ``signoff/pending``)
1.0      SIGNOFF PASS: 31 passed                        14:38:34  pass
1.3      SIGNOFF PASS: 32 passed                        15:13:12  pass; layout targets "all passed"
1.1      SIGNOFF PASS: 32 passed                        16:04:06  pass; routes and timing through
                                                                  the change
=======  =============================================  ========  ====================================

Each sign-off lists ``rebuilt`` and ``levels`` as not applicable, and release
1.0's also ``frozen``. Release
1.4's one open check is the mutant bar, with the same figures as its
recorded sign-off: 25 of 30 caught over all modules (83.3%, bar 85%) and 17
of 20 in control logic (85%, bar 70%). The target ended with exit 0 at
16:07:02, in **5 hours 5 minutes 9 seconds** of wall time. The run of
``8723900`` (release 1.4 record, section 8) took 2 hours 19 minutes on
another machine of the same size; on this one the five layouts took 48
minutes and the sign-offs 1 hour 56 minutes each for the first two (1.4 and
1.2), side by side. The whole target used 832% of one core on average and
at most 8.4 GB in one process.

1.1 Figures of releases 1.2, 1.3 and 1.4
----------------------------------------

The table gives the figures of this run that the README's targets table
tags [M]. Slack pairs are the worst setup at the slow corner and the worst
hold at the fast corner of the register and output port paths in each mode,
from the sign-off's slack check; the other rows come from the sign-off's
figures and from the own checks' lines quoted.

=====================================  ===================  ===================  ===================
Item                                   Release 1.2          Release 1.3          Release 1.4
=====================================  ===================  ===================  ===================
``func`` setup, hold (ns)              +1.498, +0.103       +0.423, +0.101                +1.580, +0.114
``shift`` setup, hold (ns)             +2.700, +0.106       +1.947, +0.121                +2.800, +0.120
``bist`` setup, hold (ns)              +1.498, +0.103       +0.423, +0.101                +1.580, +0.114
Placed cells (sign-off figure)         33,347               33,540                 32,765
Utilization placed, routed             50.2%, 51.6%         50.2%, 51.6%         49.4%, 50.8%       
Worst flop to an unused spare cluster  130.6 um             127.9 um             131.4 um           
Scan chain lengths                     722 to 732           722 to 732           651 to 662         
Antenna, DRC, LVS                      pass, pass, pass     pass, pass, pass            pass, pass, pass
Static drop VDD, VSS                   0.869%, 0.968%       1.02%, 1.13%                0.800%, 0.854%
Workload power                         122.6 mW             142.3 mW               110.9 mW
=====================================  ===================  ===================  ===================

The utilization lines are those of the floorplan check (``utilization``
on the placed and on the routed DEF), the spare reach that of the layout
targets (``flop reach to a wholly unused cluster``) and the chain lengths
those of the scan shift simulation on the final netlist.

2. Port budgets and survivor 1
==============================

After ``make signoff`` had ended, and before CI, two short runs read its
build, alone on the machine.

- ``make port-budgets`` on the layouts and sign-off parasitics of releases
  1.2, 1.3 and 1.4 wrote ``runs/port_budgets.rst`` (9 s). Its figures are
  those of the README's rows tagged [P]. Every group meets its budget in
  all three releases; the worst is the APB inputs' hold, +0.113 ns in
  release 1.2 at the fast corner. ``pwdata[7:1]`` drive no logic and are
  listed apart.
- ``make r14-survivor-outputs r14-survivor-outputs-fault`` (32 s) gave the
  result of the mutants record, section 6.1: ``output-compare: outputs the
  same in all 12 runs``, with the BIST pins of ``u_model1`` moved one edge
  earlier 28,685 times in the ``mbist`` run and 28,684 times in each
  ``mbist_fault`` run, and, with the fault patch, ``outputs differ in 1 of
  12 runs (10)``. The comparison covers the inputs of the bench's twelve
  runs, not all inputs.

3. CI as a new user
===================

CI (``.ci/run``, which installs what is missing and runs ``make ci``) ran
twice from a clean clone with an empty ``HOME`` into a new build folder, each
time alone on the machine of section 1, after ``make signoff`` and the runs
of section 2 had ended. Both passed.

===========  ========  ========  ======  ======================
Commit       Started   Ended     Result  Wall time
===========  ========  ========  ======  ======================
``93f1938``  16:11:11  16:41:57  PASS    30 minutes 46 seconds
``3776846``  16:45:28  17:07:42  PASS    22 minutes 14 seconds
===========  ========  ========  ======  ======================

Both miss the 20-minute target. In the first run, release 1.0's function
sign-off (16:11 to 16:18), the release 1.1 cases, release 1.1's function
sign-off (to 16:38) and release 1.4 through placement (to 16:41) ran one
after another, with the grade's bench and release 1.4's function sign-off
beside them. Each bench built from release 1.1's sources (releases 1.1, 1.3
and 1.4) generates a C++ file of 6,548,478 bytes, whose compile took 17 to 20
minutes on one core: release 1.1's from 16:19:13 to 16:36:10, the grade's
from 16:11:40 to 16:31:16 and release 1.4's from 16:11:42 to 16:31:57.
Release 1.0's bench, whose largest file is 3,191,761 bytes, compiled in 4
minutes. ``3776846`` starts release 1.1's function sign-off beside the others
from the start, so the three long compiles run together (16:46:02 to
17:04:17, 16:46:03 to 17:06:04 and 16:46:05 to 17:04:25), while release
1.0's function sign-off, the release 1.1 cases and release 1.4 through
placement ended by 17:01. The run then ends with the last bench's runs,
coverage and mutants, at 22 minutes 14 seconds.

The bench, the RTL and sign-off's compile options are fixed, so on this
machine the compile alone sets a floor of about 20 minutes. The same target
took 11 minutes 16 seconds on the earlier machine for ``8723900`` (release
1.4 record, section 8), where ``make signoff`` on the same inputs also ran
2.2 times faster (section 1). The 20-minute target stays open with 22
minutes 14 seconds as its best figure.

4. Not done
===========

- ``make signoff`` ran with the machine's ``HOME``, not an empty one; CI
  (section 3) ran with an empty one.
- The kit's extra DRC rules and the strict antenna deck were not run again
  on these layouts; the figures tagged [X] in the README are those of the
  release records.
- The release bars (``signoff run --release``) were not run again; the
  README gives the verdicts of the release records.
- ``make ci`` was not brought under 20 minutes on this machine (section 3).
- The two CI runs were not repeated on the earlier machine, which is no
  longer available; the speed ratio of section 3 is that of ``make signoff``,
  not a measurement of the compile.
