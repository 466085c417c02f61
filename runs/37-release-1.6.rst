Run 37: release 1.6 from a clean checkout
=========================================

This run is release 1.6's release run. ``make signoff`` started in a fresh clone of commit 9918c63 with an empty build folder, and was stopped by hand after 90 minutes, once its whole run of ``mre_compact-eco`` had failed on one record figure and the release bars could no longer run in that make call. The release bars then ran in the same clone at commit 0f339f3, which adds the missing figure to ``runs/signoff.csv`` and changes nothing else, in one ``make release-bars`` call.

Layouts
-------

Every level was laid out anew from the clean checkout in 30 minutes (11:05 to 11:35), layouts at 8 threads and the revisions' sessions at 4. Every final DEF of the earlier releases came out byte for byte as in Run 34, and the base-layer revision as in the working build of Run 36::

    c99044b9...  build/mre/final/mre.def              (release 1.0)
    1fdc2ee5...  build/mre_revb/final/mre.def
    629462e3...  build/mre_eco2/final/mre.def         (release 1.1)
    bd761f54...  build/mre_revb_eco2/final/mre.def
    d57fe383...  build/mre_1g/final/mre.def           (release 1.2)
    3d850f39...  build/mre_1g_revb/final/mre.def      (release 1.3)
    6d99223d...  build/mre_compact/final/mre.def      (release 1.5)
    aa72f8ab...  build/mre_compact_metal/final/mre.def
    4fcae06f...  build/mre_compact_eco/final/mre.def  (release 1.6)

The revision's clock check after its route read 0.681 ps at SS and 0.323 ps at FF, as in Run 36.

The make call
-------------

``make signoff`` ran the seven whole runs in three lanes of 5 threads. Each run took about 48 minutes there, twice Run 34's, since the three lanes oversubscribed the 15 cores. The first three finished: ``mre`` and ``mre-revb`` PASS (30 passed each), and ``mre_compact-eco`` with 29 groups passed and ``record`` failed::

    FAIL  record       25 of 26 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): revision_changed_cells
    SIGNOFF FAIL mre_compact-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The level's rows had been written in Run 36 by two partial runs with ``--record`` that left out the ``goals`` group, which records the goal figure ``revision_changed_cells``. A failed whole run stops ``make signoff`` before the release bars, and a second call with the remaining lanes and all the bars would have ended after the session's time, so the call was stopped at 12:35 with ``mre_1g`` and ``mre_1g-revb`` in their whole runs. The revision's own checks had run in the third lane and all passed: new cells (66 added, 0 removed), clock arrivals (0.702 ps SS, 0.346 ps FF), spares (77 used, 1,085 left, none half-wired), the GDS XOR, four-state reset, SLVT 0%, scan 8 of 8 chains, idle 12.34%, the clock report, and the equivalence checker's EQUIVALENT against the patched RTL. The own checks of the other levels did not run in this make call; they passed in Run 34 on the same final DEFs.

``signoff run signoff/mre_compact_eco.toml --only frozen,goals --record`` in the working build wrote the figure (66), and commit 0f339f3 holds it.

Release bars
------------

``make release-bars`` with two lanes of 7 threads (``mre``, ``mre_1g``, ``mre_compact`` in one, ``mre-revb``, ``mre_1g-revb``, ``mre_compact-eco`` in the other) ran every signed-off level's release bar in the same clone, on the layouts above::

    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_compact-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The call took 65 minutes (12:35 to 13:40) and returned 0. The revision's release bar read the same figures as Run 36, every one within its record tolerance::

    record revision_changed_cells pass 66, recorded as 66 (within 1.32)
    record setup_slack_ns pass 0.065008, recorded as 0.065008 (within 0.0222)
    record hold_slack_ns pass 0.010468, recorded as 0.010468 (within 0.0222)
    electrical slew/func/SS pass 0 pins over; worst _38148_/C1 0.1421 ns (at most 0.16)
    frozen placement pass 0 changes
    frozen clock_tree pass 0 changes
    goals cells_moved pass 0 (at most 0)

``mre_compact-metal`` is open (``signoff/pending``), its release bar fails on an open item by definition, and it was not run.

CI
--

``bash .ci/run`` passed (rc 0) on commit 9918c63 in a fresh clone with an empty ``HOME``, with nothing else running on the machine's 15 cores, in 16 min 18 s.

Not done
--------

The release was not made in one ``make signoff`` call, as release 1.6 asks: the whole runs of ``mre_1g``, ``mre_1g-revb``, ``mre_compact`` and ``mre_compact-metal``, and the own checks of every level but the revision, did not run from this checkout. Their final DEFs are byte for byte those of Run 34, where they passed; the release bars above rerun every sign-off check on them. The three-lane layout of ``make signoff`` doubled each run's time and should go back to two lanes of 7 threads.
