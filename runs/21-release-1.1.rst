Run 21: release 1.1 from a clean checkout, with the release bars
================================================================

``make signoff`` ran in a fresh clone of commit 914506e with an empty build folder, at the pinned thread counts (8 for the 1.0 layouts, 4 for the ECO and for sign-off), and took 82 minutes. It rebuilt both 1.0 layouts from the kept netlist, byte for byte those of Runs 15 to 19 (``c99044b9...`` and ``1fdc2ee5...``), checked them against ``eco/eco2_start.sha256``, synthesized the present RTL, applied the ECO to both, wrote release 1.1's views, signed off both revisions and ran every own check. It exited 0. The ECO layouts are byte for byte those of Run 20 (SHA-256 ``629462e365197904...`` for the base and ``bd761f5493293a32...`` for revision B). The release bars of both revisions then ran on the same build, each with a fresh ``--out``.

Verdicts
--------

Sign-off 1.6d, the whole run of ``make signoff``::

    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed in both revisions, ``record`` (within 2% of the rows written in Run 20), ``frozen`` (7 of 7), ``goals`` (7 of 7, the 0.5% bound and no removal among them), ``electrical`` (20 of 20 with the empty pending list), ``equiv``, ``rtl``, ``gatesim``, ``slack``, ``clocks``, ``ir``, ``drc`` and ``lvs`` among them. Not applicable, as in release 1.0: ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is listed), ``levels`` (no macro is a hardened block with a layout and no netlist) and ``faults`` (no fault of the project's own is listed).

The release bars (``signoff run ... --release``, which allow nothing open and count no extra bench), on the same build, took 34 and 32 minutes::

    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
        note: survivor 13 (all): rtl/mre.sv:126: g_quad[0].u_quadrant.rst stuck at 1 in 'rst | path_active', in the logic of expander_enable_d
        note: survivor 97 (control): rtl/mre_tables.sv:114: u_tables.finish inverted as the condition of 'abandon <= 1'b0;', in the logic of u_tables.abandon
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
        (the same two survivors)

By the main bench alone the mutant bars read 29 of 30 over all modules (96.7%, bar 85%) and 19 of 20 in control logic (95.0%, bar 70%) in both revisions, with the survivors of release 1.0. Revision B's run also notes that the layout's ``flow/flow.sdc`` names ``constraints/mre_func.sdc``, which its main mode does not list, since revision B's mode is ``eco/constraints/mre_revb_func.sdc``; this is a note, not an item.

Own checks
----------

From the same run, every own check passed::

    xcheck rtl: PASS, 1236 edges checked, no unknown control output
    xcheck mre.v: PASS, 1236 edges checked, no unknown control output
    vt_share: PASS, SLVT share 0.00% against at most 35%
    instance_count mre.def: 51386 standard-cell instances (5019 taps included, 56064 fill and decap cells and 14 macros left out)
    idle_power mre.v: PASS, idle at 9.12% of full load, against at most 15% (SS libraries, mre_slow.spef)
    clock_report: PASS at corner SS (38 s)
    clock_report: PASS at corner FF (37 s)
    macro_clock_slack: PASS at corner SS, 19 macro clock pins of 14 macros
    status_meet: PASS, drop met its clearing write in quadrants 0, 1, 2, 3, bench PASS (exit 0)
    eco_pins: PASS
    eco_changes: PASS, 0 of 46367 placed cells of the base added, moved or resized (0.00%, limit 3.0%), 0 removed (none may be)
    eco_changes: PASS, 38 of 46329 placed cells of the base added, moved or resized (0.08%, limit 0.5%), 0 removed (only those the patch lists may be)
    eco_clocks slow: PASS, 0 pins over 1.0 ps
    eco_clocks fast: PASS, 0 pins over 1.0 ps
    eco_scan: PASS, 4 new flops in chain 1
    scan_shift mre.v: PASS, 8 of 8 chains reported, SCAN PASS

The checks of the own layout (``make checks``) ran on the base revision; the ECO lines are given once and held for each revision, with the largest arrival change at an existing clock pin 0.905 ps at SS and 0.473 ps at FF, at ``u_lag.tbl_rdata[48]``. ``make eco2-equiv`` proved both ECO netlists equivalent to the RTL with ``scan_en`` held at 0.

Release 1.1 against release 1.0
-------------------------------

Figures of sign-off for the base revision; revision B's are the same but for its own constraints (setup +87.2 ps, wire length 380,365 um).

===================================== ================ ================
Figure                                Run 17 (1.0)     Run 21 (1.1)
===================================== ================ ================
Setup slack, SS                       +87.2 ps         +87.2 ps
Hold slack, worst corner (FF)         +8.8 ps          +8.8 ps
Placed cells                          46,329           46,367
Cells added, moved, resized, removed  n/a              38, 0, 0, 0
Nets rerouted against 1.0             n/a              74
Wire length                           378,424 um       380,159 um
Power, workload full load             77.8 mW          77.8 mW
Static IR drop, VDD                   2.53%            2.53%
Clock skew (sign-off)                 44.8 ps          44.8 ps
Worst data transition, SS             139.1 ps         142.7 ps
Idle power against full load          9.12%            9.12%
Chain 1 length                        1,097            1,101
===================================== ================ ================

The 38 cells are the patch's 4 flops and 17 gates, 12 isolation buffers and 5 repair buffers (Run 20). Against Run 19, the release run of the first form of the ECO, the transition misses are gone (22 pins up to 299.1 ps), the hold slack at FF is back from 4.9 to 8.8 ps, and the clock arrival change at SS grew from 0.805 to 0.905 ps.

The commits after 914506e change only this record, the README, the runs table, the pin page and its generator, which now compares each revision's pins with its 1.0 layout, with that generator's test.

CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed in 9.7 minutes on commit b899193, the commit of this record.
