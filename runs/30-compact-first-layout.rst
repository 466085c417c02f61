Run 30: the compact derivative's first floorplan
================================================

This run laid ``mre_compact`` out for the first time, on the working tree with the floorplan of the specification (Compact derivative): the die of 139.32 x 180.90 um, flood banks 0 to 2 in the west column, the east column of the group bitmaps, the isolation file and flood bank 3, the records at the ends of the walker band, and ``mre``'s grid with M5 and M6 at 4.32 um, M8 at 7.2 um and M9 at 10.8 um. M7 was at ``mre``'s offset, and the final reports still read the constraints before the parasitics. The scripts are those of commit d161c72 but for those two settings.

Placement and global route
--------------------------

The placement was judged before the clock tree from its picture and a trial global route (``make compact-place compact-picture``). The trial route had no overflow on any layer, with M3 the busiest at 43.2% and M2 at 35.0%. The congestion map is hot in the resolver band, where the data of both macro columns, the LAG tables and the table engine meet, and cool over the walker and quadrant bands. The timing-driven placer read +63.5 ps of setup slack at SS with scan flops, clock gates, OCV and uncertainty. With no overflow and setup met, the run went on to the tree and the route.

======================================== ===========================================================
Stage                                    Figures (the flow's timer, SS unless named)
======================================== ===========================================================
Global placement, timing-driven          worst slack +63.5 ps
Clock tree with repair                   setup +42.7 ps, hold +10.0 ps (both corners, 10 ps margin)
Global route with repair                 tightest area 116% of what detailed routing can fill, at
                                         (25.1, 114.0) um, 2.8% of the die above 100%
Detailed route                           0 violations, 347,297 um of wire
Final                                    setup +69.9 ps, hold +25.6 ps SS and +10.2 ps FF, clock pin
                                         slew 40.6 ps at TT
======================================== ===========================================================

Sign-off
--------

A whole sign-off of the level (``signoff run signoff/mre_compact.toml -j 8``) passed 27 checks and failed two::

    FAIL  ir           1 of 2 items passed, 990 s
            fail drop/VDD: 11.974 % (at most 3), 83.8 mV at u_resolver.g_group[1].u_record.u_macro (65.254, 23.328)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mre_compact: run once with --record, and commit it

Record 0 read 8.4% on VDD, and every other point of the block was within 2.8%. The records are 8.36 um wide, less than the 10.8 um pitch of the M7 pairs, and the default macro grid reaches the core grid only at M7. At ``mre``'s M7 offset the record column at x 61.07 to 69.43 um lay between the VDD straps at 59.34 and 70.14 um, so the records' VDD M6 straps (x 62.21 to 67.73 um) met no VDD strap on M7 but through the lowest strap, which the grid lengthened. The VSS strap at 68.96 um did cross them, and VSS read 1.9%. In ``mre`` the records stand in the group column at another x, where a pair of each net crosses them. The fix is in Run 31.

The own checks of the level (``make compact-checks``) all passed on this layout: the four-state reset check on the RTL and the final netlist, 0% SLVT, 49,244 placed instances against 48,000 planned, scan shift through all eight chains (1,097 flops each), idle power at 8.96% of full load, the clock report and the macro clock slack at SS and FF with no planned offsets, the floorplan check with the level's figures (65.7% at the floorplan, height over width 1.308, die 25,203 um2) and the pin check (532 pins, edges, layers and order as in the base revision's release 1.1 DEF). The pin check run against revision B's release 1.1 DEF failed, as it must, with 59 changes, link 3's pins being on the south edge there.
