Umangite-MRE integration notes
==============================

This page is for the chip integrator who places ``mre`` in the packet pipeline. It covers what the block expects of its surroundings: clocks, resets, port timing, pin sides, power and the hand-off views. The behaviour at the ports is given in the interface page (Umangite-MRE interface), and the block's construction in the specification (Umangite-MRE specification).

Clocks
------

=========== ========== ================================================================================
Clock       Period     Notes
=========== ========== ================================================================================
``clk``     1.111 ns   Core clock, enters at the middle of the north edge. 35 ps setup and 8 ps hold
                       uncertainty are already in the block's constraints.
``apb_clk`` 10 ns      Asynchronous to ``clk``. The block crosses it internally with toggles and
                       two-flop synchronizers.
=========== ========== ================================================================================

In scan shift both clocks run at 100 MHz from one source and are timed together.

Resets
------

Both resets are active low and asynchronous in assertion. Each must be held for at least 8 rising edges of ``clk`` and 4 rising edges of ``apb_clk``, with both clocks running. ``rst_n`` belongs to the whole packet pipeline: the ingress pipeline, the policer and the egress partners must be reset with it, because the block restarts every credit counter at 8 and every storm mask at zero. The policer sends nothing that would be sampled at the first 4 ``clk`` edges after ``rst_n`` rises. ``apb_rst_n`` can be applied alone. Neither reset clears a table, so software loads the tables once after power-up.

Port timing
-----------

Budgets are external delays counted from the mean clock arrival at the block's port registers. Every input goes into a register next to its pin and every output leaves a register, with at most one gate in between (``req_ready``, ``egN_valid``, ``rel_valid`` and ``apb_pready`` are ANDed with their domain's reset port gate).

=============================================== ======== ======= ============
Ports                                           Edge     Budget  Clock
=============================================== ======== ======= ============
``req_valid``, ``req_data``, ``req_ready``      west     500 ps  ``clk``
``pol_valid``, ``pol_data``                     west     445 ps  ``clk``
``egN_valid``, ``egN_data``, ``egN_credit``     east     445 ps  ``clk``
``rel_valid``, ``rel_handle``, ``rel_count``    north    500 ps  ``clk``
``apb_*``                                       north    4 ns    ``apb_clk``
``scan_en``, ``scan_in``, ``scan_out``          south    500 ps  ``clk``
=============================================== ======== ======= ============

In shift mode every port has 4 ns. Inputs are taken as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded by 10 fF.

Revision B of the top-level floorplan raises the request input delay to 590 ps and moves egress link 3 (``eg3_valid``, ``eg3_data``, ``eg3_credit``) to the south edge with a 555 ps budget. Both revisions are delivered.

Pin positions
-------------

The pin positions page (Umangite-MRE pin positions) lists every signal pin of both revisions with its layer, edge and centre. It is generated from release 1.1's final DEFs, and is the one list of positions to plan the top against. For each revision it compares every pin with that revision's release 1.0 DEF and says that none changed. Pins on the east and west edges are on M4 and those on the north and south edges on M5. Revision B moves the 57 pins of egress link 3 to the south edge and leaves every other pin where the base revision has it.

Power
-----

The block's supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``, which run across the whole core. The VSS straps are centred 6.16 um and the VDD straps 9.76 um from the die's lower-left corner, and each pair repeats every 10.8 um up the die on M8 and every 21.6 um across it on M9. Signals inside the block stay on M2 to M7, so the layout has nothing on M8 and M9 between the straps. The abstract does not show that gap, and blocks both layers over the whole block (Hand-off views).

Static IR drop inside the block is held to 3% of the supply on each rail, at the workload's full-load power and at fixed macro powers (3 mW for the node memory, 1.5 mW for each 256-word macro, 1 mW for each register file). The figure holds only for the feed points that the analysis assumes, because the chip's bump map is not fixed yet. The chip's bump and grid plan must therefore give the block these points:

* 20 flip-chip pads of 16 um at a 43.2 um pitch in both directions, 10 for ``VDD`` and 10 for ``VSS``, alternating in a checkerboard
* pad columns centred on every second M9 pair from the west edge, and pad rows centred 10.8 um above the south edge and every 43.2 um above that
* each pad landing on the M9 strap of its own rail, which it meets at three points, at the row's y and 6 um to either side

The table gives each pad's rail and the x of the M9 strap that it lands on, in um from the die's lower-left corner.

============== ============= ============== ============== ===============
Pad row y (um) Column x 7.96 Column x 51.16 Column x 94.36 Column x 137.56
============== ============= ============== ============== ===============
183.6          VDD on 9.76   VSS on 49.36   VDD on 96.16   VSS on 135.76
140.4          VSS on 6.16   VDD on 52.96   VSS on 92.56   VDD on 139.36
97.2           VDD on 9.76   VSS on 49.36   VDD on 96.16   VSS on 135.76
54.0           VSS on 6.16   VDD on 52.96   VSS on 92.56   VDD on 139.36
10.8           VDD on 9.76   VSS on 49.36   VDD on 96.16   VSS on 135.76
============== ============= ============== ============== ===============

The points follow the M9 pitch, so they move with the grid. A chip plan with fewer pads or pads elsewhere needs the block's drop analysed again on its own points.

The 3% covers the drop inside the block, from the feed points on the M9 straps down to the cells. The analysis uses a 0.7 V supply, so the limit is 21 mV. Run 15 measured 2.53% (17.7 mV) on VDD and 1.94% (13.6 mV) on VSS, both near the centre of a queue file, and the worse rail leaves 0.47% (3.3 mV) of the block's limit unused. The drop in the bumps, the package and the chip's own grid comes on top of the block's. A chip that allows a total drop of D from its supply to the cells therefore has D less 3% for its own share if it plans against the block's limit, or D less 2.53% against the present figure.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, enabled by ``scan_en``. ASAP7's scan flops have only an inverting output, so the data on a chain comes out inverted at every flop; the chain description lists the polarity of each position.

Changes in release 1.1
----------------------

Release 1.1 adds four sticky flags to ``STATUS``, one for each quadrant's dropped copies in bits 6:3 (Umangite-MRE interface, Table access over APB). Software that polled the four ``DROPS`` counters to learn of a drop can read ``STATUS`` instead. Nothing changes at the ports. Every pin, the outline, the abstract's pins and obstructions, the supply straps, the constraints and the port budgets of both revisions are those of release 1.0, so the top needs no change of floorplan or constraints. The layouts were patched rather than laid out again, so the timing models, netlist, SPEF and GDS change a little and must be taken from release 1.1's views. Each chain of scan is as in 1.0 except one, which holds four more flops (Umangite-MRE specification, Scan). The block's worst slacks are those of release 1.0: setup +87.2 ps at SS and hold +8.8 ps at FF in sign-off (Run 20).

The 1 GHz grade
---------------

The 1 GHz grade, ``mre_1g``, is the same block laid out anew for a 1 ns core clock, for the chip's faster grade. It takes the base revision's place: it has the same outline, the same 532 signal pins at the same layer, edge and position, and the same supply straps on M8 and M9, so the top's floorplan, pin plan and power plan stay as they are. ``make grade-pins`` compares every pin and the die with the base revision's release 1.1 DEF and fails on any change. Revision B of the grade is described in the next section.

==================== =========================================================== ===========================================================
Item                 Same as the base revision                                   Different
==================== =========================================================== ===========================================================
Function             Release 1.1's RTL, registers, tables and ``STATUS`` flags
Outline and pins     150.66 x 209.25 um, every pin, the abstract's obstructions
Port budgets         The same external delays in ps, from the mean clock arrival ``clk`` is 1 ns, so each path inside has 111 ps less
                     at the port registers
Clocks and resets    ``apb_clk`` at 10 ns, the reset rules, shift at 100 MHz     ``clk`` at 1 ns
Timing models        The same files, modes and corners                           Written from the grade's own layout and constraints
                                                                                 (``mre_1g_func.sdc``), with its own clock latency
Power                The same grid and feed points                               86.2 mW at full load, against 77.8 mW (sign-off, Runs 25 and 21)
Threshold voltage    RVT and LVT, no SLVT                                        14.4% of cells LVT, against 7.9%
==================== =========================================================== ===========================================================

``make grade-views`` writes the grade's views to ``build/mre_1g/views/``, with the files of the table below, except that the functional constraints are ``mre_1g_func.sdc``. The timing models' cell is named ``mre`` in both grades, so a top reads the views of one grade at a time.

Revision B of the 1 GHz grade
-----------------------------

``mre_1g-revb`` is revision B's I/O ECO on the grade's released layout, so a 1 GHz chip can take revision B's floorplan too. It has revision B's pins: every one of the 532 signal pins sits at the layer, edge and box that it has in ``mre-revb``'s release 1.1 DEF, with link 3 on the south edge, and ``make grade-revb-checks`` fails on any difference. One revision B slot on the chip therefore takes either grade, with the same outline and supply straps as every other level.

==================== =========================================================== ===========================================================
Item                 Same as                                                     Different
==================== =========================================================== ===========================================================
Function             Release 1.1's RTL, as in every level
Outline and pins     ``mre-revb`` 1.1: link 3 on the south edge, every other pin
                     where the base has it
Port budgets         ``mre-revb``: request inputs 590 ps, link 3 555 ps, the     ``clk`` is 1 ns, so each path inside has 111 ps less
                     rest as the base, from the mean clock arrival
Clock tree           The grade's, unchanged: no clock cell and no clock wire     Clock arrivals within 0.2 ps of the grade's (Run 27)
                     changed
Cells                The grade's 45,866 placed cells, none changed               The 57 nets of link 3 routed to their new pins
Timing models        The same files, modes and corners                           Written from this level's layout and constraints
                                                                                 (``mre_1g_revb_func.sdc``)
==================== =========================================================== ===========================================================

``make grade-revb-views`` writes the level's views to ``build/mre_1g_revb/views/``, with the files of the table below and the functional constraints ``mre_1g_revb_func.sdc``. As in every level, the timing models' cell is named ``mre``, so a top reads one level's views at a time.

The compact derivative
----------------------

``mre_compact`` is the block for the cost-reduced derivative of the chip, laid out anew in 80% of ``mre``'s area from the same RTL. It has the same function, clocks, resets, port budgets, scan and timing modes as the base revision, and its 532 signal pins are on the same edges and layers, in the same groups and order. Their positions differ, because the die is smaller, and the top must place the block and plan its supply with the figures below. ``make compact-pins`` fails if an edge, a layer or the order along an edge differs from the base revision's release 1.1 DEF. Every position is in the pin page (Umangite-MRE pin positions, Compact derivative).

==================== ============================================= ============================================================
Item                 Same as the base revision                     Different
==================== ============================================= ============================================================
Function             Release 1.1's RTL
Outline                                                            139.32 x 180.90 um (25,203 um2) in place of 150.66 x 209.25 um
Pins                 Edges, layers, groups and bus order           Positions along each edge (pin page). Requests at y 68.75 to
                                                                   88.57 and policer updates at y 3.28 to 19.02 on the west
                                                                   edge, ``clk`` at x 69.66, the middle of the north edge
Port budgets         The base revision's, from the mean clock
                     arrival
Supply pins          ``VDD`` and ``VSS`` straps on M8 and M9,      M8 pairs every 7.2 um and M9 pairs every 10.8 um
                     VSS at 6.16 um and VDD at 9.76 um from the
                     die's lower-left corner
Timing models        The same files, modes and corners             Written from this level's layout
==================== ============================================= ============================================================

The M8 straps run east to west and repeat every 7.2 um up the die, the M9 straps run north to south and repeat every 10.8 um across it, twice as dense as the base revision's, because the same power is drawn from a smaller area (Umangite-MRE specification, Power grid of the derivative). The block's IR figures assume 12 pads of the same 16 um array at a 43.2 um pitch, in three columns and four rows:

===== ======================== ================================
Rail  M9 strap x (um)          Pad rows, centre y (um)
===== ======================== ================================
VDD   31.36, 117.76            25.2 and 111.6
VDD   74.56                    68.4 and 154.8
VSS   70.96                    25.2 and 111.6
VSS   27.76, 114.16            68.4 and 154.8
===== ======================== ================================

Each pad meets its strap at its row's y and 6 um to either side. A chip whose bumps land elsewhere on the block needs the drop analysed again on its own points. In Run 31 the block's static drop was 2.73% (19.1 mV) on VDD at flood bank 0 and 1.98% (13.9 mV) on VSS at flood bank 1, within the 3% of the block's share.

``make compact-views`` writes the level's views to ``build/mre_compact/views/``, with the files of the table below and the base revision's constraints. The abstract has this level's outline. As in every level, the timing models' cell is named ``mre``, so a top reads one level's views at a time.

Spare cells and the metal-only revision
---------------------------------------

From release 1.5 the derivative's layout (``mre_compact``) carries 83 spare clusters, so that a late functional change can be made in metal alone. Its outline, pins, budgets and views are those of release 1.4, and ``make compact-checks`` fails on any pin or die change against release 1.4's layout. A cluster holds two scan flops, two inverters, a BUFx2, two NAND2, two NOR2, two AOI22, an OAI22, a NAND3 or NOR3 and an XOR2, and a tie cell that holds every input low (Umangite-MRE specification, Spare cells of the derivative). Their density follows the logic: 23 clusters in the quadrant band, 24 in the walker band and 22 in the resolver band. The spare flops are on the ungated core clock and in the scan chains, so they clock in idle mode too, and the block's idle power reads 12.34% of full load, against 9.15% in release 1.4 (Run 33). The spares cost 0.7 points of utilization, and the tester sees the same eight chains, each 1,117 or 1,118 flops long.

A change uses spares as follows. The patched RTL is synthesized, ``eco/find_patch.py`` finds the cells and registers that the base lacks, and ``mk/metal.mk`` maps them onto the cluster masters, puts each on a free spare near its connections, rewires the spares and routes the changed nets on M2 to M7 with every other net held. No cell moves, so the base layers (front end to M1) stay as taped out. What is left after the first change is listed per cluster and band by ``make metal-checks`` (``build/checks-metal/spares.rst``). In Run 33, 961 of 1,162 spares are left, but the quadrant stretches keep only 37 to 61 each and few buffers, so a second change in the egress quadrants will find the spares near the counters mostly taken.

The first change, the credit-overflow flags of ``STATUS`` bits 10:7, is the level ``mre_compact-metal``. It changes the metal and via layers M2 to M7 and V1 to V6, and no other mask. Its timing meets at SS and FF, but 56 pins stay over the 160 ps transition limit and the clock arrivals at some quadrant leaves move by up to 1.7 ps at SS, so it is released as not signed off. A chip that takes it must accept those two items with its own margins, or take the base-layer revision of release 1.6 below, which is signed off. Its views are in ``build/mre_compact_metal/views/`` (``make metal-views``), with the same files as the base's.

Base-layer revision
-------------------

Release 1.6 makes the same change, the credit-overflow flags of ``STATUS`` bits 10:7, as the level ``mre_compact-eco``, a base-layer revision of the derivative that may add cells (Umangite-MRE specification, Base-layer revision). It starts from the signed-off base, keeps the base's outline, pins, clock tree and supply grid, and moves and resizes no cell. Of the change's logic, 77 spares (8 flops among them) take what they can serve within reach, and 66 new cells of the regular flavour do the rest: the 43 term and decode gates that stand beside the quadrant counters and the table engine's read data, 16 buffers at the taps of counter outputs and of the ``STATUS`` decode net, and 7 buffers on the new registers' runs to the table engine. No spare is removed, and 1,085 are left for later changes (Run 36), 61 to 88 in each quadrant stretch. ``make revision-checks`` names every new cell with its site and reason (``build/checks-revision/new_cells.rst``) and lists the spares left by cluster and band (``build/checks-revision/spares.rst``).

A base-layer revision needs new masks for every layer that the new cells and the new wiring touch. The flat XOR of the revision's GDS against the base's (``build/checks-revision/layers.rst``) lists them: the front-end layers under the new cells (Gate, GCut, Active, LIG, LISD, SDT and the LVT layer, where fill of the low-threshold flavour was replaced), V0, M1, M2 to M7 and V1 to V6. The wells, fins, implants, V7, M8, V8 and M9 are unchanged. The metal-only revision, by the same XOR, changes only M2 to M7 and V1 to V6. The revision's timing, pins and budgets are the base's, and its views are in ``build/mre_compact_eco/views/`` (``make revision-views``), with the same files as the base's.

Hand-off views
--------------

Release 1.1 is delivered in both revisions, and ``make eco2-views`` writes its views, the base revision's to ``build/mre_eco2/views/`` and revision B's to ``build/mre_revb_eco2/views/``. Release 1.0's views come from ``make views`` (``build/mre/views/``) and ``make eco-views`` (``build/mre_revb/views/``). Each folder holds the same set of files.

================= ====================================================================================================================
File              Contents
================= ====================================================================================================================
``mre.gds``       Layout, with the standard cells merged in. The 14 memories are empty cells, since the kit's memories have no layout.
``mre.lef``       Abstract (below)
``mre.v``         Final netlist, without taps and fill
``mre_slow.spef`` Parasitics extracted for the SS corner
``mre_fast.spef`` Parasitics extracted for the FF corner
``mre_func.sdc``  Functional mode's constraints as signed off. Revision B has its own.
``mre_shift.sdc`` Scan shift mode's constraints as signed off, the same in both revisions
``mre_slow.lib``  Timing model of the functional mode at SS (0.63 V, 100 C)
``mre_fast.lib``  Timing model of the functional mode at FF (0.77 V, 0 C)
================= ====================================================================================================================

The kit has one set of extraction rules, so the two SPEF files differ only in rounding, and the corner comes from the cell libraries. Each timing model is written in a session of its own, with that corner's libraries and SPEF and the functional constraints without their ``set_driving_cell`` lines, which the model would otherwise count into every arc. There is no model of shift mode. Paths through the memories rest on the macros' typical-only timing views, derated by 10% in the constraints, so their timing in the models is an estimate.

Both SDC files source sign-off's SDC script ``/opt/signoff/sdc.tcl`` for its procedure ``at_mean_arrival``. That procedure references each port budget to the mean clock arrival at the port registers. Once the tree is built it returns ``-clock clk`` (or ``apb_clk``) with ``-reference_pin`` naming the register clock pin nearest the mean at every corner, and before the tree it returns ``-clock`` alone. A tool that reads the files needs that script, or the words ``-clock clk -reference_pin PIN`` written in with the pin that it picks. On Run 15, in a session at SS, it picks ``u_release.kept[111]$_DFFE_PP_/CLK`` for ``clk`` and ``u_apb.held_wdata[19]$_DFFE_PP_/CLK`` for ``apb_clk``, and in a session at FF ``u_release.handle[46]$_DFFE_PP_/CLK`` and ``u_apb.held_wdata[19]$_DFFE_PP_/CLK``. Revision B gives the same picks, except ``u_release.handle[40]$_DFFE_PP_/CLK`` for ``clk`` at FF. Any change to the layout can move them.

The abstract is the block's outline, 150.66 x 209.25 um, with the 532 signal pins and the ``VDD`` and ``VSS`` straps on M8 and M9 as supply pins. Its obstructions cover the whole outline on every metal layer from M1 to M9, and on the four threshold-voltage layers (``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``). A router that reads it will therefore keep every top-level wire off the block, on M8 and M9 too, and reach the straps only as pins.
