Run 28: release 1.3 from a clean checkout, with the release bars
================================================================

``make signoff`` ran in a fresh clone of commit 09d2294 with an empty build folder, at the pinned thread counts (8 for the layouts, 4 and 8 for the ECO stages, 8 for sign-off). It rebuilt both 1.0 layouts, checked them against ``eco/eco2_start.sha256``, applied the release 1.1 ECO to both, laid out the 1 GHz grade, ran revision B's ECO on the grade's layout, wrote the views of all six layouts, signed off the four configurations one after another, ran every own check and then the release bars of all four, each with a folder of its own. It took 236 minutes (15:46 to 19:42) and exited 0, and ``make grade-revb-views`` wrote the level's views (GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDC files).

Every final DEF is byte for byte the one it should be:

================================ ==================== ====================================
Layout                           SHA-256              Same as
================================ ==================== ====================================
Base revision, release 1.0       ``c99044b9f6b91933`` Run 26 (and Runs 15 to 21)
Revision B, release 1.0          ``1fdc2ee551bb439d`` Run 26 (and Runs 15 to 21)
Base revision, release 1.1       ``629462e365197904`` Run 26 and Run 21
Revision B, release 1.1          ``bd761f5493293a32`` Run 26 and Run 21
1 GHz grade, release 1.2         ``d57fe383d046d2be`` Run 26
Grade's revision B, release 1.3  ``3d850f399bfbca6a`` Run 27 in the working build
================================ ==================== ====================================

Revision B's 1.0 layout now comes from the ECO stages that both revisions B share (``mk/eco.mk``), and it is the same as before, so the shared scripts with the level's own constraints (design review H5) left ``mre-revb`` as it was.

Verdicts
--------

Sign-off 1.6d, the whole runs::

    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed in all four, for ``mre_1g-revb`` against the rows written in Run 27. The release bars, which allow nothing open and count no extra bench::

    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

By the main bench alone the mutant bars read 29 of 30 (96.7%) and 19 of 20 in control logic (95.0%) in every level. The survivors are the idle-gate mutant 13, which only the extra bench catches, and mutant 97 in control logic. Mutant 29, which survived the grade's bench at 1 ns in Run 26, is now caught by ``+test=credits``, which runs the new round-robin test. With the extra bench every level reads 30 of 30.

``mre_1g-revb``
---------------

================================== ================= ======================================================
Figure (Run 28)                    Limit             ``mre_1g-revb``
================================== ================= ======================================================
Setup slack, SS, 1,000 ps          >= 0              +24.0 ps, link 3's credits into ``clockgate$_207``
Hold slack, SS and FF              >= 0              +30.5 ps SS, +7.0 ps FF
Cells added, moved, resized        <= 3%             0 of 45,866, none removed (sign-off ``frozen`` and goals)
Clock cells and wiring             unchanged         1,572 clock nets wired as before, no clock cell changed
Clock arrival change               <= 1 ps           0.155 ps SS, 0.077 ps FF
Pins                               ``mre-revb`` 1.1  532 pins, 0 changes
Rates and latency                  1.0, 2.0, 1.0; 9  1.0002, 2.0001, 1.0; 9 cycles
Data transition, SS                <= 160 ps         142.1 ps
Clock transition, SS               <= 85 ps          78.9 ps (own clock report)
Static IR drop, VDD and VSS        <= 3%             2.81%, 2.14%
Idle power against full load       <= 15%            8.49%
SLVT share                         <= 35%            0%
Equivalence                        ECO netlist = RTL equivalent (own proof, sign-off ``equiv`` and ``rtl``)
================================== ================= ======================================================

Own checks
----------

From the same run, every own check passed: those of ``mre`` and of the ECO of both revisions as in Run 26, those of the grade as in Run 26, and for ``mre_1g-revb``::

    xcheck rtl: PASS, 1236 edges checked, no unknown control output
    xcheck mre.v: PASS, 1236 edges checked, no unknown control output
    vt_share: PASS, SLVT share 0.00% against at most 35%
    scan_shift mre.v: PASS, 8 of 8 chains reported, SCAN PASS
    idle_power mre.v: PASS, idle at 8.49% of full load, against at most 15% (SS libraries, mre_slow.spef, period_ns=1)
    clock_report: PASS at corner SS (48 s)
    clock_report: PASS at corner FF (44 s)
    macro_clock_slack: PASS at corner SS, 19 macro clock pins of 14 macros
    macro_clock_slack: PASS at corner FF, 19 macro clock pins of 14 macros
    all passed   (floorplan check with --revision-b)
    eco_pins: PASS
    eco_changes: PASS, 0 of 45866 placed cells of the base added, moved or resized (0.00%, limit 3.0%), 0 removed (none may be)
    eco_clocks: 1572 clock nets in the base, 1572 of them wired exactly as before
    eco_clocks slow: PASS, 0 pins over 1.0 ps
    eco_clocks fast: PASS, 0 pins over 1.0 ps
    pin_list: Revision B of the 1 GHz grade: 532 pins, 0 changes against revision B 1.1
    Verdict: EQUIVALENT (exit 0)

What was not run
----------------

The sizing stage ran with an empty list, so its edits exist only in Run 27's trial. No flat timing with a top was run, so the thin hold margin at FF (+7.0 ps) is judged for the block alone.

CI (``bash .ci/run`` in a fresh clone with an empty HOME, which now also runs the lock and design checks of ``mre_1g-revb``) passed on commit 2cc2130 in 19.0 minutes, pinned to 4 cores while this run went on, and on commit 3a46950, which holds this record, in 10.6 minutes.
