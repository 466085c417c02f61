Run 13: make signoff after the power-grid change
================================================

``make signoff`` rebuilt the base layout with the power grid of Run 12 (synthesis and floorplan to final and views, about two minutes), ran the revision B ECO on it, and then ran the whole sign-off of each revision and the project's own checks (sign-off 1.6d, ``-j 4``).

Base revision (``signoff/mre.toml``): 28 checks passed, 5 had nothing to judge, and one failed::

    FAIL  record       25 of 26 items passed, 0 s
            fail setup_slack_ns: 0.07536, recorded as 0.10169 (within 0.0222)
    SIGNOFF FAIL mre (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record of Run 12 was taken on the layout before the grid change. The denser M8 straps and the register files' M5 straps take routing tracks over the quadrant band, and the worst setup path, from the copy router's staging registers into quadrant 0's counters, lost 26 ps. The design still meets setup with 75 ps to spare, so the figure was renewed with ``signoff run signoff/mre.toml --only slack --record``; the whole run was not repeated in this session.

=============================== ============== ===============
Figure                          Run 12 layout  Run 13 layout
=============================== ============== ===============
Setup slack, SS                 +101.7 ps      +75.4 ps
Hold slack, FF                  +9.2 ps        +3.7 ps
Hold slack, SS                  +29.6 ps       +18.6 ps
Static IR drop, worst rail      15.9% (fail)   2.53%
Clock-pin slew, TT              39.9 ps        40.6 ps
Clock skew                      54.5 ps        54.1 ps
Port register skew              11.7 ps        11.4 ps
Power, workload full load       77.5 mW        77.2 mW
Placed cells (sign-off)         40,664         40,889
Wire length                     355,977 um     356,122 um
Router and DRC violations       0              0
=============================== ============== ===============

Hold at FF is thin at +3.7 ps. The flow repairs hold with a margin, and the fast corner's extraction uses the same RC rules as the slow one, because the kit has one set.

Revision B (``signoff/mre_revb.toml``, on the ECO of this base): 29 checks passed, 4 had nothing to judge, and ``record`` failed because ``runs/signoff.csv`` has no row for ``mre-revb`` yet. Frozen passed with no cell added, moved, resized or removed and 57 nets rerouted; setup slack was +75.4 ps at SS and hold +3.7 ps at FF, as in the base; IR drop 2.53%. A whole run of revision B with ``--record`` is needed before it can pass.

The project's own checks ran after both sign-off runs on this layout: every control output known after the minimum reset on the RTL and the final netlist, no SLVT cell, 45,908 instances before fill, all eight chains shifted, and idle power at 8.61% of full load (SS libraries, extracted parasitics). The clock report and the ECO checks were still running when this record was written.
