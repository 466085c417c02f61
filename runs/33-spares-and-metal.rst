Run 33: spare cells in the compact derivative and the credit-overflow change in metal alone
===========================================================================================

This run covers the working build of release 1.5: the derivative laid out with spare clusters until its global route had no edge over capacity, the base signed off and its final DEF hash committed (commit dcde9df, ``6d99223d...``), and then the credit-overflow change made on it in metal alone, through three attempts at the mapping and assignment. Layouts ran at 8 threads, the revision's sessions at 4, and sign-off at 7 or 8.

Spares and the global route
---------------------------

The first layout with spares (76 density-weighted centres plus gap filling, 78 clusters) met timing and routed clean, but its global route ended with five edges one track over after the repairs, against one in release 1.4. The tightest area sat in the resolver band at (25.1, 110.6) um, between flood bank 1 and group bitmap 1, on the gcell columns that hold an M5 strap pair (22 tracks against 30). Four changes were tried, each on the whole layout from the floorplan (about 80 s a layout):

===================================================== ================================================ =========
Change                                                Global route after repair                        Kept
===================================================== ================================================ =========
Density screen (50%) over the band, y 100 to 120 um   tightest spot moved to (25.1, 80.9), 1 edge over no
The same over y 74 to 122 um                          tightest spot at the request channel, 5 edges    no
Delay cells (HB1xp67 to HB4xp67) freed for hold        23 edges after timing repair, 13 at the end      no
Full global route of the repaired netlist              1 edge, at a bank's pin face (21.7, 104.9)       yes
More rip-up rounds for that route (100)                the router stopped at round 17 with 1 edge       no
Soft screens (40%) along both pin faces of the band    0 edges after the full route                     yes
===================================================== ================================================ =========

The layout's DEF reader refuses a blockage that is both soft and partial, so the screens are taken out after detailed placement (``flow/compact_post_place.tcl``); that changes nothing for routing, since the detailed placer ignores soft blockages. The base reran from the floorplan after a reorder of its settings and gave the same DEF, ``6d99223d...``.

Base figures
------------

``signoff run signoff/mre_compact.toml -j 7 --record`` gave SIGNOFF PASS (28 passed, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable) and wrote the level's rows of ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed
    SIGNOFF PASS mre_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ======================= =====================================================
Figure                           Release 1.4 (Run 32)    Base with spares (Run 33)
================================ ======================= =====================================================
Global route before detailed     1 edge over (M5)        none
routing
Setup slack, SS                  +64.1 ps                +65.3 ps (``credit[60]`` to ``count[74]``, quadrant 0)
Hold slack, SS and FF            +34.9 ps, +10.4 ps      +32.8 ps, +10.5 ps
Data transition, SS              134.6 ps                142.1 ps
Static IR drop, VDD and VSS      2.73%, 1.98%            2.73%, 1.98%
Idle power against full load     9.15%                   12.34% (own check)
Placed cells (sign-off)          45,486                  46,965, of which 1,245 spares
Cell area                        7,002.2 um2             7,214.2 um2
================================ ======================= =====================================================

Every own check of release 1.4 passed on the base (``make compact-checks``, ``make compact-equivalence``): xcheck on the RTL and the final netlist, the scan shift through all eight chains (1,117 and 1,118 flops), SLVT 0%, the clock report (63.4 ps worst clock transition at SS), the macro clock slack, the floorplan check, the pin checks against the base revision's 1.1 DEF and against release 1.4's pins (532 pins, 0 changes), the spare report (83 clusters, reach 11.59 um, 99% within 9.25 um, at least five clusters in every quadrant stretch) and the equivalence checker: EQUIVALENT. On release 1.4's DEF, which has no spares, the spare report fails with "0 clusters, where at least 80 are required", and the 1.4 pin check fails on a copy with ``req_valid`` moved by one row.

Idle power rose by 3.2 points, not the 0.4 that the plan estimated: the 166 spare flops are spread over the whole die on the ungated clock, so the tree reaches them with leaves and buffers that run in idle mode as well.

The change in metal alone
-------------------------

The patch finder took the patched synthesis against the base's netlist after its clock gates were renamed by what they gate (156 had other numbers): 4 changed registers (``ack_rdata[10:7]``), 8 new ones, 57 cells over 140 base nets, no clock gate, output or macro pin changed. Each attempt below changed the mapping or the assignment for a stated reason, read from the paths and the transition report of the one before.

======================================================= =========== ============== ================================
Attempt                                                 Setup, SS   Pins over      Cause read
                                                                    160 ps
======================================================= =========== ============== ================================
1. Area mapping onto the spare masters, each gate on    -72.6 ps    many           the STATUS decode arrives at
   the nearest free spare after relaxation                                         993 ps and runs through five
                                                                                   spread drive-1 gates; base
                                                                                   flops feed far gates
2. Mapping timed by the base's arrivals, base nets      +3.8 to     6 to 9 nets    quadrant stretches hold 5 to 7
   tapped on their buffer trees, substitutes and        +54.5 ps                   OAI22 for 8 pairs of terms;
   splits, buffers at far taps and on long runs                                    buffers run out near the
                                                                                   counters
3. The flops' own cluster buffers kept for their runs,  +52.4 ps    56 pins        the same, on the final base
   long runs buffered first, changed base nets routed   (flow),                    
   on their own layers                                  +64.5 ps
                                                        (sign-off)
======================================================= =========== ============== ================================

The flow's timer reads +52.4 ps where sign-off reads +64.5 ps; the revision's worst path is the base's own (``credit[60]`` to ``count[74]``). The quadrant-to-table paths, the new event registers to the flags, are register to register with slack to spare, at SS on the final SPEF in a session of the layout tool::

    spare_12_ff1/D (SDFHx1_ASAP7_75t_R)  1414.2  909.1  505.0 (MET)    quadrant 0 to flag 0
    spare_12_ff0/D (SDFHx1_ASAP7_75t_R)  1415.8  957.9  457.8 (MET)    quadrant 1 to flag 1
    spare_25_ff0/D (SDFHx1_ASAP7_75t_R)  1412.7  963.3  449.5 (MET)    quadrant 2 to flag 2
    spare_25_ff1/D (SDFHx1_ASAP7_75t_R)  1414.7 1065.7  349.0 (MET)    quadrant 3 to flag 3, 4 BUFx2

``signoff run signoff/mre_compact_metal.toml -j 7 --record`` (started before the pending rows were written)::

    PASS  frozen       9 of 9 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/SS: 56 pins over; worst spare_12_nor0/B 0.1911 ns (at most 0.16)
    PASS  equiv        6 of 6 items passed
    SIGNOFF FAIL mre_compact-metal (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

With the two rows of ``signoff/pending``, ``--only electrical`` reads ``OPEN``. The own checks (``make metal-checks``, and ``scripts/eco_clocks.py`` run alone on the same files after a flag of the first call was wrong) gave:

=========================================== =====================================================================
Check                                       Result
=========================================== =====================================================================
Cells added, removed, moved, resized        0 of 46,965 (``scripts/eco_changes.py --limit-pct 0``)
Clock pin arrivals against the base         SS: 1.727 ps largest, 454 pins over 1 ps, FAIL; FF: 0.771 ps, PASS.
                                            1,481 clock nets wired exactly as before
Spares used and left                        201 used (8 flops, 36 buffers), 961 left; quadrant stretches 48, 37,
                                            43 and 61 left
Layers changed                              M2 to M7, V1 to V6; M1, V7, M8, V8, M9 the same (``mask_diff.py``)
Scan shift, four-state reset, SLVT          8 of 8 chains; xcheck PASS on the patched RTL and the revision's
                                            netlist; 0% SLVT
Idle power, clock report                    12.34%; worst clock transition 63.4 ps at SS
Equivalence                                 the equivalence checker: EQUIVALENT against the patched synthesis
=========================================== =====================================================================

The clock arrival misses are at the leaves of quadrants 1 and 3, where the change's term gates and their wires sit next to leaf wiring. A trial in a scratch copy with the changed nets held to M2 and M3 gave 1.856 ps, and one with five times the spacing rule gave 1.749 ps (104 pins over) for 22 ps less setup, so neither was kept. What a base-layer change would need is in the specification (Metal-only revision). Not run here: the revision's views and its release bar, which fails on an open item.
