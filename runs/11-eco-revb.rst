Run 11: revision B, the top-level I/O ECO
=========================================

Floorplan revision B raises the request input delay from 500 to 590 ps and moves egress link 3 (``eg3_valid``, ``eg3_data``, ``eg3_credit``) from the east edge to the south edge with a budget of 555 ps in place of 445. The ECO runs as ``make eco`` on the base revision's routed database of Run 10 and writes ``build/mre_revb/final``. Its constraints are in ``eco/constraints``. Only the functional mode changes, so shift mode keeps the base's constraints.

The ECO moves the 57 link 3 pins to the south edge, removes the wiring of their nets and routes those nets in a scratch session from the DEF, in which each of the 1,509 clock nets is held as a special net with its shapes copied into special wires. The wiring of every net that the scratch session changed, clock nets aside, is then spliced into the patched DEF. The repair step times the result on extracted parasitics at both corners and adds or sizes data buffers only where a path misses. None missed, so no cell was added, moved or resized. The route check found 0 violations, no fill cell had to be laid again, and the spliced nets are exactly the 57 link 3 nets.

On the base of an hour earlier, the first placement of the pins put the 40 data pins and ``eg3_valid`` west of the last scan pair (plan x 124 to 138.5) and the credits east of it. The data wires then ran west from the port buffers in the corner, right under quadrant 3's clock trunk at y 9 to 11 um, and our clock comparison failed at SS:

::

    eco_clocks slow: 10317 clock pins, 1510 clock cells; largest change 1.658 ps (early rise at g_quad\[3\].u_quadrant.eg_data\[7\]$_DFFE_PP_/CLK)
    eco_clocks slow: FAIL, 28 pins over 1.0 ps
    eco_clocks fast: PASS, 0 pins over 1.0 ps

The clock wires themselves had not moved. The new neighbours added about 0.2 fF to three nets of the quadrant's gated tree. The data pins and ``eg3_valid`` now sit east of the scan pair, right under their buffers (plan x 142.4 to 151.8), and the 16 credits west of it (plan x 130.5 to 138.5). The largest change then fell to 0.42 ps.

Timing of the changed paths
---------------------------

Worst slack in ps from ``eco/revb_paths.tcl`` on extracted parasitics, one corner to a session. The first column is the base layout with its own budgets, the second the same layout with revision B's budgets, and the third the ECO.

============================ ============= ============= =============
Paths (setup / hold)         Base          Base, rev B   ECO
============================ ============= ============= =============
req_* inputs, SS             223.4 / 90.9  133.4 / 90.9  133.4 / 90.9
eg3 outputs, SS              299.3 / 91.3  189.3 / 91.3  187.7 / 91.4
eg3 credit inputs, SS        217.9 / 85.2  107.9 / 85.2  90.4 / 94.2
eg0 to eg2 outputs, SS       328.9 / 79.5  328.9 / 79.5  328.9 / 79.5
req_* inputs, FF             419.0 / 22.6  329.0 / 22.6  329.0 / 22.6
eg3 outputs, FF              462.4 / 55.2  352.4 / 55.2  352.1 / 54.8
eg3 credit inputs, FF        447.9 / 21.5  337.9 / 21.5  329.0 / 26.1
eg0 to eg2 outputs, FF       473.5 / 46.5  473.5 / 46.5  473.5 / 46.5
============================ ============= ============= =============

The new budgets take exactly the 90 and 110 ps. The credits lose another 17.5 ps at SS to the longer wires to the west of the scan pair, and the worst credit path ends at a clock gate's enable (``clockgate$_207/ENA``), with 90 ps left.

Clock tree and instances
------------------------

``make eco-checks`` compares every clock pin's arrival (late and early, rise and fall) between the base and the ECO at SS and FF, each from its own extracted SPEF, with the derates taken off. It also compares the cells that drive clock nets by master and place.

================================ ============== ==============
Figure                           SS             FF
================================ ============== ==============
Clock pins compared              10,314         10,314
Clock cells, all unchanged       1,507          1,507
Largest arrival change           0.420 ps       0.209 ps
Pins over 1 ps                   0              0
================================ ============== ==============

All 1,509 clock nets are wired exactly as in the base DEF. The instance check counts 0 of the base's 45,697 instances (fill and decap left out) added, moved, resized or removed, against the limit of 3%. The pin check finds the 57 link 3 pins on the eastern fifth of the south edge, the other 477 pins where the base has them, and the budgets of 590 and 555 ps on all 97 request and 57 link 3 ports. The project's equivalence job (``make eco-equiv``, the rule of the tool include with the ECO netlist in place of the placed one) proved the ECO netlist equivalent to the RTL.

Sign-off
--------

``signoff run signoff/mre_revb.toml --only frozen,slack,electrical,clocks,routing,equiv`` passed every group in 14 minutes:

::

    PASS  frozen       5 of 5 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  routing      6 of 6 items passed, 272 s
    PASS  electrical   13 of 13 items passed, 279 s
    PASS  slack        39 of 39 items passed, 280 s
    PASS  clocks       16 of 16 items passed, 856 s
    figures: wire_length_um=3.562e+05 period_ns=1.111 setup_slack_ns=0.10136 hold_slack_ns=0.009205

Frozen counts 0 cells added, removed, resized or moved and 57 nets rerouted. Setup is +101.4 ps at SS and hold +9.2 ps at FF. Sign-off's mean clock arrival at SS is 390.103 ps, against 390.101 ps in its run on the base, and 208.10 ps at FF on both. A second run with ``--only lock,placement,macros,grid,antenna,sdc,constrained,exceptions,structure,crossings,corners,parasitics,goals`` passed every group but goals (antenna is N/A on this kit). Goals could not be judged there, since the figures that they read come from bench and frozen, which that run left out. With ``--only design,bench,frozen,goals`` all four passed: request, copy and node rates of 1.0002, 2.0001 and 1, a first-copy latency of 9 cycles, and ``eco_changed_cells`` = 0.

The [frozen] table has no ``except`` list. Sign-off fails an entry that matches no change, and the repair added no buffer. A base that needs repair will need the new ``eco_buf_*`` buffers and any resized ones listed there.

The repair step was tried once on a copy, with link 3's output budget raised to 820 ps so that setup missed by 77 ps. It sized seven of link 3's output buffers, gave 14 nets to the route step, which routed them clean, and left 35 ps of the miss, since only buffers may change.

After the last rebuild of the ECO, which left cells and wiring as they were, frozen, routing and slack were run once more and gave the same figures. A run with ``--only drc,lvs,power,ir`` passed DRC, LVS (metal traced to the cells' pins, since the kit has no deck) and power (77.5 mW), and failed IR drop:

::

    FAIL  ir           0 of 2 items passed, 665 s
            fail drop/VDD: 15.946 % (at most 3), 112 mV at u_resolver.u_isolation.u_macro (54.4, 104.64)
            fail drop/VSS: 3.9689 % (at most 3), 27.8 mV at u_resolver.u_isolation.u_macro (54.4, 104.64)

The base's own sign-off run reports the same two figures at the same macro, and the ECO changed no cell, fill or supply wire, so the drop belongs to the base's grid around the isolation file and is left to that work.

Not run on revision B: coverage and mutants, gate-level simulation, the rtl comparison, and the record check.
