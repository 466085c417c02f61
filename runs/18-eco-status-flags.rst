Run 18: release 1.1 ECO, the STATUS drop flags on both 1.0 layouts
==================================================================

Release 1.1 adds four sticky drop flags to ``STATUS`` bits 6:3. The RTL change is a register and a few terms in the table engine. Both signed-off 1.0 layouts were patched by scripted stages (``make eco2``), not laid out again. This record covers the development of the patch and of those stages on the working tree, at the layout of commit 4e6094a, and one whole sign-off of the base revision on an earlier iteration of it. The clean run of the release is Run 19.

Function first
--------------

The interface page, the model and the bench came before the RTL. With only the 1.0 table engine swapped in, five of the twelve bench runs failed::

    +test=random +seed=1  BENCH FAIL STATUS read 0000 in the drop flags: quadrant 2 dropped a copy since its last clear, and its flag is clear (at 29033.699 ns)
    +test=apb             BENCH FAIL ... quadrant 0 ...
    +test=reset_core      BENCH FAIL ... quadrant 0 ...

On the new RTL all twelve pass, coverage stays at 99.3% of lines and 99.0% of branches, and the mutants are 30 of 30 and 19 of 20. The drop that meets its clearing write in the same cycle can't be seen at the ports, so ``make status-meet`` runs the status test with a monitor bound into the table engine. It fails on a copy of the RTL in which the clear wins.

The patch
---------

``eco/find_patch.py`` compares the new synthesis with each revision's 1.0 layout netlist by simulation, with registers, inputs and macro outputs matched by name. It found 4 new registers (``u_tables.dropped[3:0]``), 4 changed ones (``u_tables.ack_rdata[6:3]``) and no other difference at any output, macro pin or clock-gate enable. The patch is 4 scan flops and 17 gates, reusing 17 nets of the 1.0 layout and removing no cell. The same patch serves both revisions.

The first patch reused ``_12852_`` for the reset term of the flags. It matched the new synthesis on 35,639 patterns, but it is "reset released and no local write to ``DROPS`` of quadrant 3", so a write to ``DROPS[3]`` would have cleared all four flags. Sign-off's ``equiv`` check found it as a difference in the next state of ``u_tables.dropped[0..3]``, and the equivalence checker could not decide those points. Every reused net is now proved equal to its counterpart over free register states before it is used, and so are the rebuilt read-data registers and the final next state of every patched register. The present patch uses ``net6212``, the repair buffer of the reset, in its place, and both ECO netlists are proved equivalent to the RTL (``make eco2-equiv``).

Clock and scan
--------------

Each new flop's clock joins a leaf of the tables' gated clock, the clock of the ``STATUS`` flops. Their own leaf has a BUFx4 driver, on which one more flop moved the other sinks by 1.5 ps in a trial, so the apply step takes only leaves whose estimated shift is under 0.8 ps. In an earlier iteration the extracted shift came out 14% over the estimate (1.003 ps on a leaf estimated at 0.878). Four BUFx6f leaves qualify, 15.8 to 89.3 um from the logic that the flops feed.

=================== =========================== ==================== =====================
Flop                Leaf net                    Change at SS (ps)    Change at FF (ps)
=================== =========================== ==================== =====================
``eco2_dropped_0``  ``clknet_leaf_39__09595_``  0.709                0.361
``eco2_dropped_1``  ``clknet_leaf_31__09595_``  0.805                0.441
``eco2_dropped_2``  ``clknet_leaf_30__09595_``  0.752                0.394
``eco2_dropped_3``  ``clknet_leaf_34__09595_``  0.714                0.383
=================== =========================== ==================== =====================

The change is the largest at any existing sink of that leaf. No clock cell was added, moved or resized. The flops are stitched into chain 1 between ``u_resolver.queue[321]`` and ``u_resolver.queue[316]``, which now holds 1,101 flops, and the scan shift passes on all eight chains of both ECO netlists.

Repair and what stays open
--------------------------

The new nets run up to 90 um on the low layers, and 41 pins broke the 160 ps transition limit after the first route. The repair stage buffers the patch's own nets in two rounds, the second on the wiring of the first. What is left is on nets of the 1.0 layout that the patch taps (each quadrant's drop signal, ``command_wdata[6:3]``, ``decoding``), which now also run to the far flops. Three ways of mending those were tried:

============================================================ ===================================================
Attempt                                                      Result
============================================================ ===================================================
Buffer for slew on every net that the patch touches          slew mended, setup -200.9 ps: buffers in series on
                                                             a tight path through the drop signal
A buffer beside each tapped driver for the new loads, routed slew mended, setup -31.7 ps: the tapped nets,
again on the low layers                                      routed again low and apart, came out slower
The same, long tapped nets routed on every layer             setup -56.1 ps, clock arrivals moved by 1.153 ps
                                                             at sinks near the rerouted wires
============================================================ ===================================================

The layout kept is the one that leaves those nets unbuffered: 25 pins over the limit at SS, setup and hold unchanged. (Correction, Run 20: in that layout the tapped nets were not left with their 1.0 wiring. The apply step took the wiring of every data net that gained a pin, and the route step laid them anew on M2 and M3, three times the usual spacing apart.) They stand in ``signoff/pending``. The next step is to keep the tapped nets' 1.0 wiring and add only a short branch to a buffer beside the driver, as the stages already do for the clock leaves.

Figures per revision
--------------------

Both revisions got the same cells, places and timing.

====================================== ================ ================ ================ ================
Figure                                 Base 1.0         Base 1.1         Rev. B 1.0       Rev. B 1.1
====================================== ================ ================ ================ ================
Cells added                            n/a              27               n/a              27
Cells moved, resized, removed          n/a              0, 0, 0          n/a              0, 0, 0
Nets routed by the ECO                 n/a              63               n/a              63
Setup slack, SS (layout timing)        83.8 ps          83.8 ps          83.8 ps          83.8 ps
Hold slack, SS and FF (layout timing)  29.2, 8.7 ps     29.2, 7.4 ps     29.2, 8.7 ps     29.2, 7.4 ps
Largest clock arrival change, SS, FF   n/a              0.805, 0.441 ps  n/a              0.805, 0.441 ps
Chain 1 length                         1,097            1,101            1,097            1,101
====================================== ================ ================ ================ ================

The 27 cells are the 4 flops, the 17 gates and 6 repair buffers (``eco2_buf_*``), 0.06% of the 46,329 placed cells against the 0.5% bound.

The whole sign-off of the base revision, on an iteration before the electrical repair (21 cells, setup 83.8 ps), gave::

    SIGNOFF FAIL mre (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
        fail slew/func/SS: 38 pins over; worst eco2_g4/B1 0.2991 ns (at most 0.16), eco2_g4/A1 0.2991 ns (at most 0.16)

It passed ``frozen``, ``goals``, ``equiv``, ``rtl``, ``gatesim``, ``drc`` and ``lvs``. Its ``--record`` wrote the base revision's rows of ``runs/signoff.csv``. Revision B had no whole run before Run 19.
