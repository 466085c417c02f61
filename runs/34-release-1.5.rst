Run 34: release 1.5 from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit af889d0 with an empty build folder (``build`` a link to an empty folder under ``/var/cache``), at the committed thread counts: 8 for each layout, 4 for the ECO sessions, and 6 for each sign-off run in two lanes side by side. One make call laid out all six levels, ran their whole sign-off and every own check, and then the release bars. It started at 05:48 and ended at 08:52 (184 minutes), with rc 0.

Layouts
-------

Every final DEF of releases 1.0 to 1.3 came out byte for byte as in Run 32, the base of the derivative as the checksum committed for it before the patch (``eco/metal_start.sha256``), and the revision as in Run 33's working build. SHA-256 of each final DEF:

====================================== ================================================================
DEF                                    SHA-256
====================================== ================================================================
``build/mre/final/mre.def``            c99044b9f6b91933862bf80ec60631aa1afa7f90f8e0d47189d22ab3d453585b
``build/mre_revb/final/mre.def``       1fdc2ee551bb439d598127caa5e1785b0149e634a8e2ae39f531e10825a45ca4
``build/mre_eco2/final/mre.def``       629462e3651979049aac93fa78806d64a940f7f7ef4ec0ddf40aed54c3537d24
``build/mre_revb_eco2/final/mre.def``  bd761f5493293a3220045ebd6d4b13d0223bd9d36f2e6e4c4de2497f77d4b512
``build/mre_1g/final/mre.def``         d57fe383d046d2be0f96bb91444258f2ec36b987f878f2d79e4fde7faafdca6b
``build/mre_1g_revb/final/mre.def``    3d850f399bfbca6a3be7400bbccb051c96a7f2f5e1764a76c64003141dd522b3
``build/mre_compact/final/mre.def``    6d99223d8ed12fbe74489e3410726ce5fab930e0872a6b95f360afa9904845e2
``build/mre_compact_metal/final/``     aa72f8ab6335700919629c9566cd4dd6c6d34d12dffff358d563a5ad7a5a6ceb
``mre.def``
====================================== ================================================================

The revisions of release 1.1 and 1.3 route with ``eco/eco2_route.tcl``, which gained an optional list of nets for the metal-only revision; without the list they rebuilt as before.

Sign-off
--------

Whole runs, one per level::

    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mre_compact-metal (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults

The revision's open item, from its report::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/SS: 56 pins over; worst spare_12_nor0/B 0.1911 ns (at most 0.16) [open: ...]
            fail slew/shift/SS: 56 pins over; worst spare_12_nor0/B 0.1911 ns (at most 0.16) [open: ...]
    PASS  frozen       9 of 9 items passed

Release bars (``--release``, each in ``build/signoff/NAME.release``), for the five levels that have nothing open::

    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The revision's release bar was not run: it fails on an open item by definition, and the revision goes out as not signed off.

Figures
-------

==================================== =========================== ===========================
Figure                               ``mre_compact`` (base)      ``mre_compact-metal``
==================================== =========================== ===========================
Setup slack, SS                      +65.3 ps                    +64.5 ps
Hold slack, FF                       +10.5 ps                    +10.4 ps
Data transition, SS                  142.1 ps                    191.1 ps, 56 pins over
Static IR drop, VDD and VSS          2.73%, 1.98%                2.73%, 1.98%
Placed cells (sign-off)              46,965                      46,965, 0 changed
Nets rerouted against the base       n/a                         382
==================================== =========================== ===========================

Own checks
----------

The own checks of the five signed-off levels all passed (lane status 0), the derivative's among them: xcheck, scan shift through the eight chains, SLVT share, instance count, idle power 12.34%, clock report, macro clock slack, floorplan check, pins against the base revision's 1.1 DEF and against release 1.4 (532 pins, 0 changes), the spare report (83 clusters, 1,245 cells, 2.65% of 46,965 placed cells) and the equivalence checker: EQUIVALENT. The revision's own checks ran in the same lane with their status kept apart:

=========================================== ===================================================
Check                                       Run 34
=========================================== ===================================================
Cells added, removed, moved, resized        PASS, 0 of 46,965
Clock pin arrivals, SS                      FAIL, 1.727 ps largest, 454 pins over 1 ps
Clock pin arrivals, FF                      PASS, 0.771 ps largest
Spares used and left                        PASS, 201 used, 961 left
Layers changed                              PASS, M8, V8 and M9 the same; M2 to M7, V1 to V6
Scan shift, xcheck, SLVT, idle power        PASS; 12.34% idle
Clock report, SS and FF                     PASS
Equivalence with the patched RTL            the equivalence checker: EQUIVALENT
=========================================== ===================================================

CI
--

``bash .ci/run`` in a fresh clone of commit 995d1f4 with an empty HOME, pinned to three cores while this run used the others, passed (rc 0) in 28.0 minutes. The log also shows two harmless faults of the make files, noticed and not mended: in calls at ``LEVEL=mre_compact`` make warns that ``mk/metal.mk``'s rule for the base's final DEF is overridden by the Makefile's (the Makefile's is the one wanted), and once a stamp's temporary file of the grade's synthesis was renamed by a parallel call before the other could (``mv: cannot stat .../mre_1g/stamps/synth.sha.new``), which left the stamp as it was.
