Run 17: release 1.0
===================

Release 1.0 is commit 506a4c2. ``make signoff`` ran in a fresh clone of it with an empty build folder, at the pinned thread counts (8 for the layout, 4 for sign-off) and without ``--record``, and took 54 minutes. Then the release bars ran on the same build, ``signoff run signoff/mre.toml --release -j 4`` and the same for ``signoff/mre_revb.toml``, each with an out folder of its own, in 23 minutes each. The final DEFs of both revisions are byte for byte those of Runs 15 and 16 (SHA-256 ``c99044b9f6b91933...`` for the base, ``1fdc2ee551bb439d...`` for revision B), so every figure of sign-off is the same as in Run 16.

Verdicts
--------

Sign-off 1.6d. The whole runs of ``make signoff``::

    SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars, where nothing may be open and the extra bench does not count::

    SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``lock`` check passed in both, because the clone sat beside the locked files. In a checkout without them it has nothing to judge, which is why an earlier clean run read 28 and 29 passed. The checks that had nothing to judge, and why:

=========== =============================================================================================
Check       Reason given by sign-off
=========== =============================================================================================
``frozen``  The base revision's configuration freezes nothing. Revision B's freezes its start and passed.
``antenna`` The kit has no antenna rules.
``rebuilt`` No committed view is listed to compare with a rebuilt one. The views are built, not committed.
``levels``  No macro is a hardened block of our own. The 14 macros are the kit's memories.
``faults``  No planted fault is listed.
=========== =============================================================================================

At the release, only the main bench counts for coverage and mutants. Coverage stayed at 99.3% of lines and 99.0% of branches. The mutant bars gave 29 of 30 over all modules (96.7%, bar 85%) and 19 of 20 in control logic (95.0%, bar 70%), with two survivors::

    note: survivor 13 (all): rtl/mre.sv:126: g_quad[0].u_quadrant.rst stuck at 1 in 'rst | path_active', in the logic of expander_enable_d
    note: survivor 97 (control): rtl/mre_tables.sv:114: u_tables.finish inverted as the condition of 'abandon <= 1'b0;', in the logic of u_tables.abandon

Survivor 13 keeps the expander's root gate open. Only the extra bench, which watches the gates from inside, catches it, so at a release it survives, as expected. Survivor 97 is the one that a bounded proof of the table engine covers (Run 14). Both bars pass with them.

Own checks
----------

From the same ``make signoff``::

    xcheck rtl: PASS, 1236 edges checked, no unknown control output
    xcheck mre.v: PASS, 1236 edges checked, no unknown control output
    vt_share: PASS, SLVT share 0.00% against at most 35%
    scan_shift mre.v: PASS, 8 of 8 chains reported, SCAN PASS
    instance_count 5_2_route.def: 51348 standard-cell instances (5019 taps included, 0 fill and decap cells and 14 macros left out)
    idle_power mre.v: PASS, idle at 9.12% of full load, against at most 15% (SS libraries, mre_slow.spef)
    clock_report: PASS at corner SS (32 s)
    clock_report: PASS at corner FF (31 s)
    macro_clock_slack: PASS at corner SS, 19 macro clock pins of 14 macros
    eco_pins: PASS
    eco_changes: PASS, 0 of 51362 base instances added, moved or resized (0.00%, limit 3.0%), 0 removed (none may be)
    eco_clocks slow: PASS, 0 pins over 1.0 ps
    eco_clocks fast: PASS, 0 pins over 1.0 ps

``make eco-equiv`` proved revision B's netlist equivalent to the RTL with ``scan_en`` held at 0, and the target exited 0.

The clock report now counts 19 macro clock pins where Run 16's counted 14. It used to take a macro pin only where the timer saw a register clock, and the five register files' write clocks (``wclk`` of the four queue files and of the isolation file) launch nothing, so they were left out. The earliest and latest macro pins are the same as before::

    clk, macros                                19      378.7      434.6      544.1      165.4

Comparison with Run 16
----------------------

================================ ================ ================
Figure                           Run 16           Run 17
================================ ================ ================
Commit                           3f68952          506a4c2
Final DEF, base                  c99044b9...      c99044b9...
Final DEF, revision B            1fdc2ee5...      1fdc2ee5...
Checks passed, base              29               29
Checks passed, revision B        30               30
Release bars                     not run          PASS, both
Mutants, main bench alone        29/30, 19/20     29/30, 19/20
Setup slack, SS                  +87.2 ps         +87.2 ps
Hold slack, SS and FF            +30.0, +8.8 ps   +30.0, +8.8 ps
Static IR drop, VDD              2.53%            2.53%
Clock skew (sign-off)            44.8 ps          44.8 ps
Macro clock pins in the report   14               19
make signoff                     52 min           54 min
================================ ================ ================

Clock skew against the clock report
-----------------------------------

The clock report reads 53.2 ps for the spread of the ``clk`` registers at SS and sign-off 44.8 ps. Sign-off's clocks check, run alone on this layout, lists the latency of each sink, and its sinks are the same 8,695 register clock pins that the report counts. Neither counts the macros, the clock gates or ``apb_clk``. Three things differ, and we changed them one at a time in an OpenROAD session on the final DEF, with the functional constraints at SS:

=================================================== ========== ============================== ======================
Method, ``clk`` at SS, 8,695 sinks                  Spread     Earliest (ps)                  Latest (ps)
=================================================== ========== ============================== ======================
Clock report: flow SPEF, nominal late rise          53.19 ps   ``scan_lockup_2``, 420.13      ``queue[227]``, 473.33
with sign-off's own extraction                      50.66 ps   ``scan_lockup_2``, 425.26      ``queue[227]``, 475.92
with the midpoint of early and late, nominal        46.59 ps   ``scan_lockup_2``, 416.58      ``queue[227]``, 463.17
with the constraints' derates                       46.79 ps   ``scan_lockup_2``, 417.01      ``queue[227]``, 463.81
with the lockup latch at its falling edge           44.763 ps  ``u_release.live[1]``, 419.04  ``queue[227]``, 463.81
Sign-off, clocks check                              44.763 ps  ``u_release.live[1]``, 419.043 ``queue[227]``, 463.806
=================================================== ========== ============================== ======================

With all three changed, the latency at every one of the 8,695 pins agrees with sign-off's within 0.0005 ps, and at FF the same changes give sign-off's 23.774 ps against the report's 26.1 ps. Sign-off extracts its own parasitics, and with them every arrival comes later, by 4.2 ps on average. The early arrival lies 13 to 28 ps below the late one even without derates, because the timer loads the early edge with the low end of each pin's capacitance range, and the gap grows with the depth of a branch, so the midpoint narrows the spread. The lockup latch ``scan_lockup_2`` is transparent while the clock is low. Sign-off takes it at 444.438 ps, the midpoint of its falling arrivals (999.938 ps) less half the period, and there it is no longer an end of the spread.

Still not explained: which clock nets carry the 2.5 ps between the two extractions. The falling-edge rule for the latch was inferred from sign-off's figure, not read in its documentation. Sign-off's own copies of the libraries and its reading of the database rather than the DEF were not tried one at a time, though none showed in the pin-by-pin comparison. The clock report keeps its own method, so it will go on reading about 8 ps above sign-off at SS.

CI (``bash .ci/run`` in a fresh clone of commit 506a4c2 with an empty HOME) passed in 5.6 minutes.
