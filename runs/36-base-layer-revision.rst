Run 36: the credit-overflow change as a base-layer revision
===========================================================

This run is release 1.6's working build of ``mre_compact-eco`` on the working tree, with the scripts of commit 16f7969 (``make revision``). Its sessions ran at 4 threads and its sign-off at 8, on the base of Run 34 (``6d99223d...``), the metal-only revision's patched synthesis and mapped cone (57 cells of the synthesis, 90 gates on spare masters).

Assignment
----------

With new cells allowed, ``eco/spare_map.py`` puts a gate on a spare only where one of its master, or a substitute, stands within reach, and a term gate that reads counter outputs only within 4 um of their taps. Where none does, the gate is a new cell at the centre of the smallest circle round its taps. A counter output whose new load lies beyond 10 um gets a new BUFx2 at its tap, as does the ``STATUS`` decode net with its four new loads, and new runs get buffers every 22 um from a drive-1 gate. The first assignment, with the metal-only revision's 8 um and 15 um, needed 94 new cells, one over the budget of 93, most of them buffers for term gates between two ports' counters up to 14 um apart. The 10 um and 22 um follow from the kit's tables at SS (about 14 ps per fF from a drive-1 output), and gave::

    spare_map: 77 spares used (2 AOI22x1, 22 BUFx2, 9 INVx1, 10 NAND2x1, 4 NAND3x1, 16 NOR2x1, 4 NOR3x1,
      2 OAI22x1, 8 SDFHx1), 0 gates split, 22 buffers at base taps, 23 buffers on long runs,
      26 pins on buffered copies of base nets, 66 new cells
    metal_apply: 77 spares used, 135 new nets, 310 nets to route anew ; 66 new cells, 102 fill and decap cells taken out

The 66 new cells are 31 OAI22, 6 NOR2, 4 NOR3, a NAND2, an inverter and 23 BUFx2. No spare is removed, so ``eco/revision_removed.txt`` is empty.

Route
-----

Three problems were met in the route stage, and each was fixed at its cause before the next run:

======================================== ================================================================== ====
Router's report                          Cause and change                                                   Kept
======================================== ================================================================== ====
1,030 violations after 0 rounds, pins    data wires over a new cell were freed on its pins' layer only;     yes
walled in (DRT-9911) at eco_cell_42/Y    they are freed one layer above too (MRE_ECO2_ACCESS_LEVELS), and
                                         new cells keep off clock wiring on that layer as well
1,056 violations after 0 rounds, many    the router stops after its first pass and says that a further      yes
nets met in one place                    call goes on from its wires; up to three more calls
98,831 violations                        obstructions two tracks either side of every clock wire, as Run    no
                                         35 suggested: the held wires of other nets already run there
======================================== ================================================================== ====

The kept route reached 0 violations in its second call, with 364 nets spliced (310 to route and 54 base nets near new cells that the router moved).

Clock arrivals
--------------

The check after the route compares the route with the base, both extracted from DEF (``4_clocks.txt``)::

    eco_clocks slow: 10456 clock pins, 1479 clock cells; largest change 0.681 ps (early rise at g_quad\[3\].u_quadrant.credit\[25\]$_SDFFE_PP0P_/CLK)
    eco_clocks fast: 10456 clock pins, 1479 clock cells; largest change 0.323 ps (early rise at g_quad\[3\].u_quadrant.credit\[25\]$_SDFFE_PP0P_/CLK)

It first ran against the base's final SPEF and read 10,446 pins over, up to 10.3 ps, at both corners. The base's own final DEF, extracted from DEF in the same way, read the same 10,446 pins against its final SPEF at SS with every net's total capacitance equal, so the check now extracts the base as it extracts the route. No repair round was needed, so no buffer was added for a named net. On the final layout the own check, which compares the two final extractions, read 0.702 ps at SS and 0.346 ps at FF.

Sign-off and own checks
-----------------------

``signoff run signoff/mre_compact_eco.toml -j 8`` passed 29 groups and failed ``record`` only, for want of rows in ``runs/signoff.csv``, which the run with ``--record`` on the groups that give the main figures then wrote::

    PASS  frozen       9 of 9 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        8 of 8 items passed
            goals revision_changed_cells pass 66 (at most 93)

============================================ ============================================================
Figure                                       ``mre_compact-eco``
============================================ ============================================================
Setup, SS with OCV (sign-off)                +65.0 ps, the base's own worst path (``credit[60]`` to ``count[74]``)
Into the four flags (flow's timer, SS)       +267.1, +321.6, +270.7, +296.4 ps for flags 0 to 3
Hold, SS and FF                              +32.8 ps, +10.5 ps
Data transition, SS                          142.1 ps (the base's worst pin)
IR, VDD and VSS                              2.73%, 1.98%
Cells                                        66 added, 0 removed, moved or resized; 47,031 placed
Clock arrivals against the base              0.702 ps SS, 0.346 ps FF
Spares                                       77 used, 1,085 left, none removed or half-wired
Idle power                                   12.34% of full load
============================================ ============================================================

``make revision-checks`` passed every check: the new cells by name, site and reason, the clock arrivals, the spare report, the GDS XOR, four-state reset on the netlist, SLVT share 0%, scan shift through all eight chains (1,117 or 1,118 flops each), idle power and the clock report (63.4 ps at SS). ``make revision-equivalence`` proved the netlist equal to the patched RTL (the equivalence checker, EQUIVALENT).

The GDS XOR against the base finds 24 layers changed: the front-end layers under the new cells (Gate, GCut, Active, LIG, LISD, SDT, and LVT where low-threshold fill was taken out), V0, M1 and its pin layer, M2 to M7 and V1 to V6, and the pin layers of wells and substrate in the cells. The wells, fins, implants, V7, M8, V8 and M9 are unchanged. On the metal-only revision the same XOR finds only M2 to M7 and V1 to V6 changed, which confirms Run 33's reading that M1, V0 and the front end did not change there.

The picture ``runs/mre_compact_eco_cells.png`` marks the new cells and the used spares on the placement, and ``runs/mre_compact_eco_layout.png`` is the routed layout.

Not run here: the revision's release bar and a clean checkout, which are the release run's.
