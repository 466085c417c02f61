Run 32: release 1.4 from a clean checkout, with the release bars
================================================================

``make signoff`` ran in a fresh clone of commit 40c8eae with an empty build folder, at the pinned thread counts (8 for the layouts, 4 and 8 for the ECO stages, 6 for each sign-off lane). It rebuilt both 1.0 layouts, applied the release 1.1 ECO to both, laid out the 1 GHz grade, ran revision B's ECO on it, laid out ``mre_compact`` and wrote the views of all seven layouts. The five configurations were then signed off in two lanes side by side (``mre``, ``mre_1g``, ``mre_compact`` in one, ``mre-revb``, ``mre_1g-revb`` and every own check in the other), because five whole runs one after another would have taken about five hours. That part took 103 minutes (22:47 to 00:30). Every whole run and every own check passed (``build/signoff/make.status`` 0).

The release bars did not start. ``mk/signoff.mk`` named its two release lanes, a pattern rule, as phony targets, for which make looks for no implicit rule, so it printed "Nothing to be done for 'release-lane-1'" and the target exited 2. Commit 7816b64 takes the lanes off ``.PHONY`` and changes nothing else outside the documents. The same clone was moved to that commit and ``make release-bars`` ran on the same build, in the same two lanes, from 01:09 to 02:19 (70 minutes), and exited 0.

Every final DEF is byte for byte the one it should be:

================================ ==================== ====================================
Layout                           SHA-256              Same as
================================ ==================== ====================================
Base revision, release 1.0       ``c99044b9f6b91933`` Run 28
Revision B, release 1.0          ``1fdc2ee551bb439d`` Run 28
Base revision, release 1.1       ``629462e365197904`` Run 28
Revision B, release 1.1          ``bd761f5493293a32`` Run 28
1 GHz grade, release 1.2         ``d57fe383d046d2be`` Run 28
Grade's revision B, release 1.3  ``3d850f399bfbca6a`` Run 28
Compact derivative, release 1.4  ``59ccf904be67ab12`` Run 31 in the working build
================================ ==================== ====================================

Verdicts
--------

Sign-off 1.6d, the whole runs::

    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed in all five, for ``mre_compact`` against the rows written in Run 31. The release bars, each with a folder of its own::

    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the main bench alone the mutant bars read 29 of 30 and 19 of 20 in control logic in every level, with the idle-gate mutant 13 and mutant 97 the survivors, and 30 of 30 with the extra bench.

``mre_compact``
---------------

Excerpts of its sign-off report (``build/signoff/mre_compact/report.json``)::

    slack setup/func/SS         0.068979 ns, u_walker.word_bucket[2]$_DFFE_PP_/QN to u_walker.slots[2][32]$_DFFE_PP_/D
    slack output_setup/func/SS  0.064058 ns, u_apb.held_addr[5]$_DFFE_PP_/QN to scan_out[1]
    slack hold/func/FF          0.010438 ns, u_req_in.skid_q[4]$_DFF_P_/QN to u_req_in.skid_q[142]$_SDFF_PP0_/SI
    ir drop/VDD                 2.7277 % (at most 3), 19.1 mV at u_resolver.g_flood[0].u_bank.u_macro (10.52, 157.248)
    ir drop/VSS                 1.9794 % (at most 3), 13.9 mV at u_resolver.g_flood[1].u_bank.u_macro (10.52, 111.504)
    clocks port_skew/func/SS/clk 0.014993 ns (at most 0.05555); 0 of 427 port registers over
    clocks slew/func/TT         37.137 ps (at most 60); 0 of 8792 pins over
    goals die_area_um2          25203 (at most 25221)
    goals bench_first_copy_latency 9 (at most 10)

Its own checks (``make compact-checks`` and ``make compact-equivalence``)::

    xcheck rtl: PASS, 1236 edges checked, no unknown control output
    xcheck mre.v: PASS, 1236 edges checked, no unknown control output
    vt_share: PASS, SLVT share 0.00% against at most 35%
    instance_count: 49684 placed against 48000 planned, ratio 1.035
    scan_shift mre.v: PASS, 8 of 8 chains reported, SCAN PASS
    idle_power mre.v: PASS, idle at 9.15% of full load, against at most 15% (SS libraries, mre_slow.spef, period_ns=1.111)
    Clock transitions: 11791 clock-net pins, worst 69.5 at clkbuf_leaf_3__09600_/A, limit 85
    clock_report: PASS at corner SS and at corner FF
    macro_clock_slack: PASS at corner SS and at corner FF, 19 macro clock pins of 14 macros
    pass  die area: 139.32 x 180.90 um, 25203 um2 (at most 25221)
    pass  utilization at the floorplan: 65.7% of 23838 um2 (target 65 +- 2)
    pass  outline: core 135.00 x 176.58 um, height/width 1.308
    pin_list: Compact derivative: 532 pins, edges, layers and order as in base revision 1.1
    Verdict: EQUIVALENT (exit 0)

The clock report puts the clock's registers between 399.5 and 447.1 ps at SS (47.6 ps of skew), the port registers within 22.7 ps, and the macro clock pins between 348.7 and 456.9 ps. No macro needed a planned offset: at SS the smallest macro slack is +79.0 ps of setup (quadrant 2's queue write) and +95.6 ps of hold, and the node memory's address inputs, on the walker loop, have +99.5 ps. ``runs/mre_compact_layout.png`` is the routed layout and ``runs/mre_compact_units.png`` the cells by unit, both from this DEF.

CI
--

``.ci/run`` passed on commit 40c8eae in a fresh clone with an empty ``HOME``, pinned to four cores while this run's layouts ran, in 16.7 minutes. On the landing commit 8a67051 it passed again in 12.0 minutes at full cores. Its lock check reads not applicable there, outside the folder that holds the locked copy.
