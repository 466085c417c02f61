Runs
====

Each run that decided something has a record here. Timing is at SS unless a corner is named, in ps. Placed figures use ideal clocks, later ones the propagated tree, and routed figures the extracted parasitics; sign-off figures are from ``signoff run --only slack,electrical,clocks``. Area is the standard-cell and macro area from the placer's report, with its share of the core.

==== ============================== ================= ============== ============ ============ ============= ========== ==================
Run  Subject                        Stage reached     WNS            TNS          Hold WNS     Overflow      DRC        Area
==== ============================== ================= ============== ============ ============ ============= ========== ==================
01   testbench on the RTL           RTL               n/a            n/a          n/a          n/a           n/a        n/a
02   first synthesis                placement         -150 (8 ctx)   not kept     not kept     not run       not run    14,723 um2 (synth)
03   queue file grid                placement         -70.8          -70.8        -4.9         not run       not run    15,938 um2, 53%
04   macro pins on M4 tracks        detailed route    +47.6 (grt)    0            +10.1        1 track       0          16,459 um2, 55%
05   scan enable budget             clock tree        +51.2          0            +10.0        not run       not run    not kept
06   hold on shift crossings        final             +61.3          0            +6.8 (FF)    1 track       0          not kept
07   quadrant regions (dropped)     global route      +42.2 (tree)   0            +10.0        21,285 tracks not run    not kept
08   global route adjustment 0.20   detailed route    +53.3 (grt)    0            +10.8        0             0          not kept
09   macro clock buffers, sign-off  final, sign-off   +51.9          0            +6.9 (FF)    0             0          16,389 um2, 55%
10   gated LAG tables, sign-off     final, sign-off   +101.7         0            +9.2 (FF)    0             0          16,367 um2, 55%
11   revision B ECO, sign-off       final, sign-off   +101.4         0            +9.2 (FF)    0             0          16,221 um2, 55%
12   whole sign-off, IR drop        final, sign-off   +101.7         0            +9.2 (FF)    0             0          16,367 um2, 55%
13   make signoff, denser grid      final, sign-off   +75.4          0            +3.7 (FF)    0             0          16,233 um2, 54.6%
14   electrical limits, sign-off    final, sign-off   +79.8          0            +8.7 (FF)    0             0          16,770 um2, 56.4%
15   macro clock repeaters          final, sign-off   +87.2          0            +8.8 (FF)    0             0          16,720 um2, 56.2%
16   make signoff, clean checkout   final, sign-off   +87.2          0            +8.8 (FF)    0             0          16,720 um2, 56.2%
17   release 1.0, release bars      final, sign-off   +87.2          0            +8.8 (FF)    0             0          16,720 um2, 56.2%
18   release 1.1 ECO                final, sign-off   +83.8 (flow)   0            +7.4 (flow)  0             0          not kept
19   release 1.1, clean checkout    final, sign-off   +87.2          0            +4.9 (FF)    0             0          16,724 um2, 56.3%
20   release 1.1 ECO, isolation     final, sign-off   +87.2          0            +8.8 (FF)    0             0          16,725 um2, 56.3%
21   release 1.1, release bars      final, sign-off   +87.2          0            +8.8 (FF)    0             0          16,725 um2, 56.3%
22   1.1 layout at 1 GHz, measured  final (timed)     -27.2          -378.2       not timed    n/a           n/a        16,725 um2, 56.3%
23   1 GHz grade, mre's flow        final, sign-off   +54.3          0            +7.5 (FF)    0             0          16,660 um2, 56.0%
24   grade, planned macro offsets   final, sign-off   +65.9          0            +9.1 (FF)    0             0          16,695 um2, 56.2%
25   grade, offsets off the trunks  final, sign-off   +77.3          0            +7.9 (FF)    0             0          16,683 um2, 56.1%
26   release 1.2, release bars      final, sign-off   +77.3          0            +7.9 (FF)    0             0          16,683 um2, 56.1%
27   grade's revision B, ECO        final, sign-off   +24.0          0            +7.0 (FF)    0             0          16,683 um2, 56.1%
28   release 1.3, release bars      final, sign-off   +24.0          0            +7.0 (FF)    0             0          16,683 um2, 56.1%
29   flow timer against OpenROAD    final (timed)     +2.7, +15.9    0            not timed    n/a           n/a        16,683 um2, 56.1%
30   compact, first floorplan       final, sign-off   +69.6          0            +9.6 (FF)    0             0          16,609 um2, 69.7%
31   compact, M7 over the records   final, sign-off   +64.1          0            +10.4 (FF)   0             0          16,662 um2, 69.9%
32   release 1.4, release bars      final, sign-off   +64.1          0            +10.4 (FF)   0             0          16,662 um2, 69.9%
33   spares; metal-only change      final, sign-off   +65.3, +64.5   0            +10.5, +10.4 0             0          16,874 um2, 70.8%
34   release 1.5, release bars      final, sign-off   +65.3, +64.5   0            +10.5, +10.4 0             0          16,874 um2, 70.8%
35   metal-only arrival shift cause final (read)      n/a            n/a          n/a          n/a           n/a        n/a
36   base-layer revision            final, sign-off   +65.0          0            +10.5 (FF)   0             0          16,882 um2, 71.3%
37   release 1.6, release bars      final, sign-off   +65.0          0            +10.5 (FF)   0             0          16,882 um2, 71.3%
==== ============================== ================= ============== ============ ============ ============= ========== ==================

The final layout of Run 10 has 40,664 standard cells (3,109 of them hold buffers and 1,028 clock buffers), 5,019 taps and 14 macros, at 55% of the core. Sign-off passed slack, electrical, clocks, placement, macros, grid, routing, drc and lvs on it.
Rows 13 and later take sign-off's cell and macro area (no taps or fill) with its utilization; the earlier rows take the placer's figure.
Run 16 is ``make signoff`` from a clean checkout of commit 3f68952, and both revisions were signed off in it. Run 17 is the same from the release 1.0 commit, 506a4c2, followed by the release bars of both revisions. Run 21 is ``make signoff`` from a clean checkout of the release 1.1 commit, 914506e, followed by the release bars of both revisions; Run 20 was made on the working tree at commit a69cad1. Runs 14 and 15 were made from the working tree at commits 11a6f45 and a5e69b2, before their records were committed. Runs 22 to 26 are release 1.2's, the 1 GHz grade ``mre_1g``. Run 22 timed release 1.1's base layout at 1,000 ps with OpenROAD's timer, so its WNS and TNS are that timer's, and its area is Run 21's. Runs 23 and 24 were made on the working tree before commit 1c35ef9, and Run 25 before commit 86d45d4, which hold their scripts, and their rows are the grade's. Run 26 is ``make signoff`` from a clean checkout of commit db8d523, which signed off all three configurations and ran their release bars; its row is the grade's, and both revisions of ``mre`` kept Run 21's figures. Runs 27 and 28 are release 1.3's, revision B of the grade ``mre_1g-revb``. Run 27 was made on the working tree with the scripts of commits 973299a and e166085, and its sign-off in a second checkout with the same scripts and release 1.2's testbench. Run 28 is ``make signoff`` from a clean checkout of commit 09d2294, which signed off all four configurations and ran their release bars; its row is ``mre_1g-revb``'s. Runs 29 to 32 are release 1.4's, the compact derivative ``mre_compact``. Run 29 timed Run 28's ``mre_1g-revb`` layout with the layout tool's and OpenROAD's timers, and its WNS is the credit check in the flow's order and with the SPEF first. Runs 30 and 31 were made on the working tree, Run 31 with the scripts of commit d161c72, and their rows are the derivative's, whose core is 23,838 um2. Run 32 is ``make signoff`` from a clean checkout of commit 40c8eae, which signed off all five configurations, in two lanes side by side, and then their release bars; its row is ``mre_compact``'s. Run 33 is release 1.5's working build: the derivative with spare cells and its metal-only revision ``mre_compact-metal``, on the working tree with the scripts of commits 37176a2 to 875a81c. Its row gives the base's and then the revision's sign-off slacks, with the base's area. Run 34 is ``make signoff`` from a clean checkout of commit af889d0, which rebuilt every earlier DEF byte for byte, signed off the five levels and ran their release bars, and left the revision open; its row is as Run 33's. Run 35 read the metal-only revision's files of the working build (the DEFs of Run 34) for the cause of its clock-arrival shift, and laid nothing out. Run 36 is release 1.6's working build of the base-layer revision ``mre_compact-eco``, on the working tree with the scripts of commit 16f7969; its row is the revision's, with sign-off's cell and macro area. Run 37 is release 1.6's release run: ``make signoff`` from a clean checkout of commit 9918c63, stopped after the revision's whole run failed one record figure, and ``make release-bars`` in the same clone at commit 0f339f3, which passed the release bars of every signed-off level; its row is ``mre_compact-eco``'s.
