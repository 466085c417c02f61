Run 19: release 1.1 from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit cc01e09 with an empty build folder, at the pinned thread counts (8 for the 1.0 layouts, 4 for the ECO and for sign-off), and took 72 minutes. It rebuilt both 1.0 layouts from the kept netlist, byte for byte those of Runs 15 to 17 (``c99044b9...`` and ``1fdc2ee5...``), checked them against ``eco/eco2_start.sha256``, synthesized the present RTL, applied the ECO to both, wrote release 1.1's views, signed off both revisions and ran every own check. The ECO layouts are byte for byte those of Run 18 (SHA-256 ``061b8133f4d61b5d...`` for the base and ``b563e131871fa641...`` for revision B).

Verdicts
--------

Sign-off 1.6d::

    SIGNOFF FAIL mre (not signed off): 28 passed; failed: record; open: electrical; not applicable: antenna, rebuilt, levels, faults
        fail slew/func/SS: 22 pins over; worst eco2_g4/B1 0.2991 ns (at most 0.16), eco2_g4/A1 0.2991 ns (at most 0.16) [open: ...]
        fail eco2_changed_pct: 0.058279, recorded as 0.045328 (within 0.000907)
    SIGNOFF FAIL mre-revb (not signed off): 28 passed; failed: record; open: electrical; not applicable: antenna, rebuilt, levels, faults
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco2_changed_pct
        fail measured: 1 recorded figures were not measured: eco_changed_pct

The electrical items are the open row of ``signoff/pending``: 22 pins over the 160 ps limit at SS, 4 at TT and 2 at FF, in both modes and both revisions, all on nets of the 1.0 layout that the patch taps and on the new gates that they drive (Run 18). The worst is 299.1 ps at SS, at the input of ``eco2_g4``.

The record check failed because ``runs/signoff.csv`` was not yet written from the layout of this run. For the base it held ``eco2_changed_pct`` of an iteration before the electrical repair, and for revision B the figure of release 1.0's I/O ECO (``eco_changed_pct``) in place of release 1.1's. Both were recorded afterwards on the same layouts: the base's ECO figures by a partial run (commit 93c45e3), and revision B's by a whole ``--record`` run (commit 832ade4), which gave ``SIGNOFF OPEN mre-revb: 28 passed; open: electrical``. Every other recorded figure, the slacks included, was within its 2%. The release bars then ran on the same build, checked out at commit 832ade4, whose changes from cc01e09 are the record and documents only (below).

The release bars of the base revision, on the same build at commit 832ade4::

    SIGNOFF FAIL mre (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults
        note: survivor 13 (all): rtl/mre.sv:126: g_quad[0].u_quadrant.rst stuck at 1 in 'rst | path_active', in the logic of expander_enable_d
        note: survivor 97 (control): rtl/mre_tables.sv:114: u_tables.finish inverted as the condition of 'abandon <= 1'b0;', in the logic of u_tables.abandon

At a release nothing may be open, so the pending row no longer holds the electrical items and they fail. The record check passed on the rows written since. The mutant bars read 29 of 30 over all modules and 19 of 20 in control logic by the main bench alone, with the survivors of release 1.0.

Revision B's release bars did not run: sign-off refused the out folder (``SIGNOFF ERROR: ... holds files that signoff did not write; give another --out``), and there was no time left in the session for another run. By revision B's whole run with ``--record`` (SIGNOFF OPEN, electrical the only open item), its release bars would fail on the same electrical items as the base's.

Everything else passed in both revisions, among it ``frozen`` (7 of 7), ``goals`` (7 of 7, the 0.5% bound and no removal among them), ``equiv``, ``rtl``, ``gatesim``, ``slack``, ``clocks``, ``drc`` and ``lvs``.

Own checks
----------

From the same run, every own check passed::

    xcheck mre.v: PASS, 1236 edges checked, no unknown control output
    vt_share: PASS, SLVT share 0.00% against at most 35%
    scan_shift mre.v: PASS, 8 of 8 chains reported, SCAN PASS
    instance_count mre.def: 51375 standard-cell instances (5019 taps included, 56059 fill and decap cells and 14 macros left out)
    idle_power mre.v: PASS, idle at 9.12% of full load, against at most 15% (SS libraries, mre_slow.spef)
    clock_report: PASS at corner SS (34 s)
    clock_report: PASS at corner FF (32 s)
    macro_clock_slack: PASS at corner SS, 19 macro clock pins of 14 macros
    status_meet: PASS, drop met its clearing write in quadrants 0, 1, 2, 3, bench PASS (exit 0)
    eco_pins: PASS
    eco_changes: PASS, 0 of 46356 placed cells of the base added, moved or resized (0.00%, limit 3.0%), 0 removed (none may be)
    eco_changes: PASS, 27 of 46329 placed cells of the base added, moved or resized (0.06%, limit 0.5%), 0 removed (only those the patch lists may be)
    eco_clocks slow: PASS, 0 pins over 1.0 ps
    eco_clocks fast: PASS, 0 pins over 1.0 ps
    eco_scan: PASS, 4 new flops in chain 1
    scan_shift mre.v: PASS, 8 of 8 chains reported, SCAN PASS

The ECO lines are given once, and held for each revision. ``make eco2-equiv`` proved both ECO netlists equivalent to the RTL with ``scan_en`` held at 0.

Comparison with release 1.0
---------------------------

===================================== ================ ================
Figure (sign-off, base revision)      Run 17 (1.0)     Run 19 (1.1)
===================================== ================ ================
Setup slack, SS                       +87.2 ps         +87.2 ps
Hold slack, worst corner (FF)         +8.8 ps          +4.9 ps
Placed cells                          46,329           46,356
Cells added, moved, resized, removed  n/a              27, 0, 0, 0
Nets rerouted against 1.0             n/a              63
Wire length                           378,424 um       380,560 um
Power, workload full load             77.8 mW          77.8 mW
Static IR drop, VDD                   2.53%            2.53%
Clock skew (sign-off)                 44.8 ps          44.7 ps
Worst data transition, SS             139.1 ps         299.1 ps (open)
Idle power against full load          9.12%            9.12%
Chain 1 length                        1,097            1,101
===================================== ================ ================

Revision B's figures equal the base's but for its own constraints. The hold slack fell to 4.9 ps at FF, still met. The worst hold path was not read in this run.

CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed in 6.1 minutes on commit 4e6094a and in 5.8 minutes on commit cfcbbd9.
