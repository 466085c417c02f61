Run 16: make signoff from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit 3f68952 with an empty build folder, at the pinned thread counts (8 for the layout, 4 for sign-off) and without ``--record``. It took 52 minutes: synthesis to GDS and views of both revisions, the whole sign-off of each, then every own check with ``make -k``. The final DEFs of both revisions are byte for byte those of Run 15 (SHA-256 ``c99044b9f6b91933...`` for the base, ``1fdc2ee551bb439d...`` for revision B), so the figures of Run 15 and the documents that quote them stand for this run too.

Sign-off 1.6d, verdict lines::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 70 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, in the same run::

    xcheck rtl: PASS, 1236 edges checked, no unknown control output
    xcheck mre.v: PASS, 1236 edges checked, no unknown control output
    vt_share: PASS, SLVT share 0.00% against at most 35%
    scan_shift mre.v: PASS, 8 of 8 chains reported, SCAN PASS
    instance_count 5_2_route.def: 51348 standard-cell instances (5019 taps included, 0 fill and decap cells and 14 macros left out)
    idle_power mre.v: PASS, idle at 9.12% of full load, against at most 15% (SS libraries, mre_slow.spef)
    Clock transitions: 12161 clock-net pins, worst 63.6 at clkbuf_3_3__f__09599_/A, limit 85
    clock_report: PASS at corner SS (27 s)
    clock_report: PASS at corner FF (28 s)
    eco_pins: PASS
    eco_changes: PASS, 0 of 51362 base instances added, moved or resized (0.00%, limit 3.0%), 0 removed (none may be)
    eco_clocks slow: PASS, 0 pins over 1.0 ps
    eco_clocks fast: PASS, 0 pins over 1.0 ps

The scan shift simulation held the ``scan_en`` protocol at every clock edge. Revision B's pins were 57 on the south edge with no other pin moved, its budgets 590 ps and 555 ps, its cell changes counted against the base just built, and its clock arrivals within 0.073 ps at SS and 0.033 ps at FF. ``make eco-equiv`` proved revision B's netlist equivalent to the RTL, with ``scan_en`` held at 0. The make target exited 0.

=============================== ================ ================
Figure                          Run 13           Run 16
=============================== ================ ================
Verdict, base                   FAIL (record)    PASS
Verdict, revision B             FAIL (record)    PASS
Setup slack, SS                 +75.4 ps         +87.2 ps
Hold slack, SS                  +18.6 ps         +30.0 ps
Hold slack, FF                  +3.7 ps          +8.8 ps
Static IR drop, worst rail      2.53%            2.53% (VDD)
Clock-pin slew, TT              40.6 ps          38.5 ps
Clock skew (sign-off)           54.1 ps          44.8 ps
Worst data transition, SS       307 ps           139.1 ps
Worst clock transition, SS      63.2 ps          63.6 ps
Largest fanout                  68               32
Power, workload full load       77.2 mW          77.8 mW
Placed cells (sign-off)         40,889           46,329
Instances before fill           45,908           51,348
Cell area, utilization          6,560 um2, 54.6% 7,060 um2, 56.2%
Wire length                     356,122 um       378,424 um
Mutants caught, all and control 29/30, 18/20     30/30, 19/20
Idle power against full load    8.61%            9.12%
Revision B: cells changed       0                0
Revision B: nets rerouted       57               57
=============================== ================ ================

Run 13's data transition and fanout were read afterwards on a rebuild of its scripts (Run 14). The mutant survivor that remains is the table engine's abandon clear, shown harmless by a proof (Run 14, Coverage and mutants). CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed in 4.5 minutes on commit a5e69b2, whose flow and checks are those of this run.
