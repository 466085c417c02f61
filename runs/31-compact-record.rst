Run 31: the compact derivative with the M7 offset, signed off on the working tree
=================================================================================

This run is Run 30's floorplan with the two changes of commit d161c72: the M7 straps of the core grid start 5.34 um further east (offset 7.34 um), which puts a VDD and a VSS strap over both group records, and the final timing reports read the parasitics before the constraints (Run 29). Nothing else changed, so placement and the clock tree came out as in Run 30 up to the grid's effect on routing.

Placement and global route
--------------------------

================================== ==================================================================
Stage                              Figures (the flow's timer, SS unless named)
================================== ==================================================================
Trial global route after placement no overflow, M3 43.0%, M2 34.7%
Placed design, flow checks         setup +27.6 ps with ideal clocks, hold -8.7 ps before its repair
Clock tree with repair             setup +34.4 ps, hold +10.0 ps
Global route with repair           tightest area 117% at (29.6, 115.1) um, 2.6% of the die above 100%.
                                   After repair one overflow was left on M5 in the resolver band.
Detailed route                     0 violations, 345,898 um of wire in sign-off's count
Final                              setup +60.7 ps, hold +36.8 ps SS and +11.0 ps FF
================================== ==================================================================

The one overflow after the global route's repair sat at the resolver band's tightest spot, and detailed routing cleared it with no violation, so the run was not stopped. ``runs/mre_compact_placement.png`` and ``runs/mre_compact_congestion.png`` are this run's placement and its trial route's congestion map, written by ``flow/picture.tcl`` from ``build/mre_compact/place/mre.def`` with ``MRE_GLOBAL_ROUTE=1`` and ``MRE_PICTURE_PIXELS=420``.

Sign-off
--------

``signoff run signoff/mre_compact.toml -j 8 --record`` gave SIGNOFF PASS (28 passed, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable) and wrote the level's rows of ``runs/signoff.csv`` (commit 40c8eae)::

    PASS  ir           2 of 2 items passed, 1026 s
    SIGNOFF PASS mre_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ================= ===================================================
Figure                           Run 30            Run 31
================================ ================= ===================================================
Static IR drop, VDD              11.97% (record 1) 2.73% (19.1 mV) at flood bank 0, (10.52, 157.25) um
Static IR drop, VSS              1.9%              1.98% (13.9 mV) at flood bank 1, (10.52, 111.50) um
Setup slack, SS                  +69.6 ps          +64.1 ps (APB flop to ``scan_out[1]`` in functional
                                                   mode), +69.0 ps between registers
Hold slack, FF                   +9.6 ps           +10.4 ps (``u_req_in.skid_q`` scan path)
Power, full load                 77.4 mW           77.6 mW
Cell and macro area              6,949.1 um2 cells 7,002.2 um2 cells, 45,486 placed cells
================================ ================= ===================================================

The clock checks read a port skew of 15.0 ps at SS against 55.6 ps, and a clock pin slew of 37.1 ps at TT. The macro clock pins needed no offsets. The own checks were not rerun on this layout here; they ran on it in the release run (Run 32).
