Run 26: release 1.2 from a clean checkout, with the release bars
================================================================

``make signoff`` ran in a fresh clone of commit db8d523 with an empty build folder, at the pinned thread counts (8 for the layouts, 4 for the ECO, 8 for sign-off), and took 152 minutes. It rebuilt both 1.0 layouts, checked them against ``eco/eco2_start.sha256``, applied the release 1.1 ECO to both, laid out the 1 GHz grade from its synthesis, wrote the views of all four layouts, signed off the three configurations one after another, ran every own check and then the release bars of all three, each with a folder of its own. It exited 0.

Every final DEF is byte for byte the one it should be:

================================ ==================== ====================================
Layout                           SHA-256              Same as
================================ ==================== ====================================
Base revision, release 1.0       ``c99044b9f6b91933`` Run 21 (and Runs 15 to 19)
Revision B, release 1.0          ``1fdc2ee551bb439d`` Run 21 (and Runs 15 to 19)
Base revision, release 1.1       ``629462e365197904`` Run 21
Revision B, release 1.1          ``bd761f5493293a32`` Run 21
1 GHz grade, release 1.2         ``d57fe383d046d2be`` Run 25 in the working build
================================ ==================== ====================================

Verdicts
--------

Sign-off 1.6d, the whole runs::

    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed in all three, for the grade against the rows written in Run 25. The release bars, which allow nothing open and count no extra bench::

    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the main bench alone the mutant bars read 29 of 30 (96.7%) and 19 of 20 in control logic (95.0%) for both revisions of ``mre``, with the survivors of release 1.0, the idle-gate mutant 13 and mutant 97. For the grade they read 28 of 30 (93.3%, bar 85%) and 19 of 20 (95.0%, bar 70%). The grade's bench runs at 1 ns, and there one more mutant survives::

    note: survivor 29 (all): rtl/mre_quadrant.sv:142: g_quad[2].u_quadrant.eligible[6] stuck at 0 in
      '(|eligible_above) ? eligible_above : eligible', in the logic of g_quad[2].u_quadrant.candidates

It sits in quadrant 2's round-robin pick, and at 1.111 ns the same bench catches it. The release bars of the grade list it beside mutants 13 and 97. The bench is locked for this release, so no test was added for it. With the extra bench the grade's whole run reads 29 of 30, since the idle-gate monitor catches mutant 13 as in ``mre``.

Own checks
----------

From the same run, every own check passed. For ``mre`` (the base revision's release 1.1 layout) and the ECO of both revisions, as in Run 21: the four-state reset check, SLVT 0.00%, scan shift 8 of 8, idle power 9.12% at 1.111 ns, the clock report at SS and FF, the macro clock slack report at SS and now also at FF (19 pins), ``status_meet``, revision B's pins, cells and clocks, the ECO's changes (38 cells, 0.08%), clock arrivals within 1 ps at SS and FF, the ECO's scan, and both ECO netlists equivalent to the RTL. For the grade (``make grade-checks``)::

    xcheck rtl: PASS, 1236 edges checked, no unknown control output
    xcheck mre.v: PASS, 1236 edges checked, no unknown control output
    vt_share: PASS, SLVT share 0.00% against at most 35%
    scan_shift mre.v: PASS, 8 of 8 chains reported, SCAN PASS
    idle_power mre.v: PASS, idle at 8.49% of full load, against at most 15% (SS libraries, mre_slow.spef, period_ns=1)
    clock_report: PASS at corner SS (38 s)
    clock_report: PASS at corner FF (38 s)
    macro_clock_slack: PASS at corner SS, 19 macro clock pins of 14 macros
    macro_clock_slack: PASS at corner FF, 19 macro clock pins of 14 macros
    all passed
    pin_list: 1 GHz grade: 532 pins, 0 changes against base revision 1.1

``all passed`` is the floorplan check on the grade's placed design. The grade's placed netlist was proved equivalent to the RTL with ``scan_en`` held at 0 (``make grade-equivalence``).

The grade against the base revision
-----------------------------------

Figures of sign-off, and of the own checks where named.

===================================== ======================= =======================
Figure                                ``mre`` 1.1, 1,111 ps   ``mre_1g``, 1,000 ps
===================================== ======================= =======================
Setup slack, SS                       +87.2 ps                +77.3 ps
Hold slack, FF                        +8.8 ps                 +7.9 ps
Placed cells                          46,367                  45,866
Cell and macro area, utilization      16,725 um2, 56.3%       16,683 um2, 56.1%
Wire length                           380,159 um              374,074 um
Power, workload full load             77.8 mW                 86.2 mW
Static IR drop, VDD and VSS           2.53% and 1.94%         2.81% and 2.14%
Clock skew                            44.8 ps                 32.4 ps
Clock pin slew, TT                    38.5 ps                 40.0 ps
Worst data transition, SS             142.7 ps                142.1 ps
Idle power against full load (own)    9.12%                   8.49%
SLVT share (own)                      0%                      0%
Rates, first-copy latency             1.0002, 2.0001, 1.0; 9  1.0002, 2.0001, 1.0; 9
===================================== ======================= =======================

The grade's IR figure uses the macro powers scaled by 1,000/900. CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed on commit db8d523 in 13.8 minutes, with the grade's bench and its flow through placement added, and on cc6a631, the commit of this record, in 10.3 minutes.
