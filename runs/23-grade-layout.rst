Run 23: the 1 GHz grade laid out with mre's flow
================================================

The grade ``mre_1g`` was synthesized from release 1.1's RTL at 1,000 ps and laid out with ``mre``'s flow as it stood: the same frozen outline, pins, macro places, grid, scan stitching, clock tree and repair, with RVT and LVT (``make grade-final``, 8 threads). Synthesis estimated a miss of 57 ps on ``rel_valid`` (an output port against its budget), with 34,919 cells against 34,323 for the same RTL at 1,111 ps. The flow from the floorplan to global route took under a minute, and routing and the final stage another minute.

==================================== ================== =================
Figure (SS unless named)             Flow               Sign-off
==================================== ================== =================
Setup after the clock tree (placed)  +38.3 ps           
Setup at global route                +55.4 ps           
Setup, routed                        +57.3 ps           +54.3 ps
Hold, FF                             +10.7 ps           +7.5 ps
Router violations                    0                  0
Placed cells                                            45,658
Cell area, utilization                                  7,000.1 um2, 56.0%
Power, workload full load                               86.1 mW
Static IR drop, scaled macro powers                     2.81%
Clock skew                                              48.5 ps
==================================== ================== =================

``signoff run signoff/mre_1g.toml -j 4 --record`` gave::

    SIGNOFF PASS mre_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench ran at 1 ns (``design_1g.json``) and gave the rates and latency of ``mre``: 1.0002 requests, 2.0001 copies and 1.0 node per cycle, first copy in 9 cycles. Mutants read 96.7% and 95.0% in control logic, as for ``mre``.

The layout met the grade at its first try, so the macros, the tree and the Vt rules of ``mre`` were kept. Its macro clocks, however, fell as the tree left them, from 71.1 ps early (quadrant 2's queue file) to 89.6 ps late (group 0's bitmap bank) against their subtrees, with the node memory 36.8 ps late and 100.1 ps on its inputs. That is what the design review's G1 asks to plan, which Run 24 does. The own checks were not run on this layout.
