Umangite-MRE specification
==========================

Umangite-MRE is the flood and multicast replication engine of one of the chip's two packet pipelines. It accepts one request per cycle from the ingress pipeline, works out which of the 64 ports get a copy, and hands the copies to four credit-based egress links, one per 16-port quadrant. Bridged traffic is replicated from a 64-bit membership bitmap and routed traffic from a group bitmap, a linked replication list, or both. When every copy of a packet has been queued, the engine sends the buffer manager a release with the number of copies. The block is built flat in ASAP7 at 900 MHz with 14 SRAM macros and is signed off as one level, ``mre``.

What is seen at the ports and in the tables is given in the interface page (Umangite-MRE interface). This page describes how the engine is built: units, pipeline, memories, clocks and resets, floorplan, power grid, clock tree and port budgets.

Targets
-------

============================================ ==========================================================
Target                                       Limit
============================================ ==========================================================
Setup slack                                  zero or better at SS (0.63 V, 100 C) with 5% OCV
Hold slack                                   zero or better at SS and FF
Clock uncertainty                            35 ps setup, 8 ps hold, on both clocks
SLVT cells                                   at most 35% of standard cells
Idle power                                   standard-cell power when idle at most 15% of full load
Static IR drop                               at most 3% of the supply on each rail
Request, copy and node rates                 1.0 request, 2.0 copies and 1.0 node per cycle
Request to first copy                        at most 10 cycles without contention
============================================ ==========================================================

Idle is the workload's phase with nothing pending, in which only the input and credit registers, the synchronizers and the root gates' enable flops clock. Full load is its phase of back-to-back floods, random floods and list walks. Both are measured on the same netlist with the same libraries, macros left out.

Names
-----

================================ =====================================================================
Item                             Name
================================ =====================================================================
Level and top module             ``mre``, configuration ``signoff/mre.toml``
Revision B, the I/O ECO          ``signoff/mre_revb.toml``, scripts and patches in ``eco/``
1 GHz grade and its revision B   ``mre_1g`` (``signoff/mre_1g.toml``), ``mre_1g-revb`` (``signoff/mre_1g_revb.toml``)
Core clock                       ``clk``, 1.111 ns in ``func``, 10 ns in ``shift``
APB clock                        ``apb_clk``, 10 ns, asynchronous to ``clk``
Resets                           ``rst_n`` (core) and ``apb_rst_n`` (APB), active low
Modes                            ``func`` and ``shift``
Sizing parameter                 ``WALKER_CONTEXTS``, 8 planned, 6 to 12 accepted
================================ =====================================================================

Units
-----

Every unit is one module in one file under ``rtl/``. Core units run on a gated copy of ``clk`` and take ``rst``, the synchronous core reset (active high). Shared types are in ``mre_pkg``.

==================== ===================================================================================
Unit                 Job
==================== ===================================================================================
``mre``              Top: ports, root clock gates and their enable flops, reset synchronizers, port gates
``mre_req_in``       Input register and skid register of the request bus, ``req_ready`` from a flop
``mre_resolver``     Bank reads, the four masks, tag allocation, hand-off to the expander and the walker
``mre_storm``        Policer input register and the four storm masks
``mre_lag``          Port-to-LAG map (64 x 6) and designated-member masks (16 x 64), with their table port
``mre_expander``     Current and next masked bitmap, two copies per cycle in two quadrants
``mre_walker``       ``WALKER_CONTEXTS`` list contexts, the node memory and its address loop, LAG pick
``mre_secded``       Check-bit generation and correction of the 39-bit node word
``mre_copy_router``  Staging FIFO per quadrant, fed by the two expander lanes and the walker
``mre_quadrant``     16 port queues in a 128x64 register file, credits, round-robin scheduler, egress register,
                     empty-queue bypass, drop counting
``mre_release``      Per-packet copy counts, one release per accepted request
``mre_apb``          APB slave in ``apb_clk``, the request side of the crossing
``mre_tables``       Core side of the crossing, address decode, table bus, status and drop counters
Wrappers             ``mre_sram_256x64``, ``mre_sram_256x32``, ``mre_sram_2048x39``, ``mre_rf_64x64``,
                     ``mre_rf_128x64``, ``mre_clock_gate``, ``mre_sync``, ``mre_reset_sync``
==================== ===================================================================================

Unit boundaries
~~~~~~~~~~~~~~~

Handshakes between units are valid/ready, with a transfer at an edge where both are high. A ready never depends on the valid of the same interface. Copies carry a 5-bit tag that names their packet at the release unit until the quadrant has queued or dropped them.

==================================== ============= ==================================== ===========================================
Signal group                         From          To                                   Contents
==================================== ============= ==================================== ===========================================
``in_valid``, ``in_ready``, ``in``   req_in        resolver                             ``request_t``
``storm_mask``                       storm         resolver                             4 x 64 masks
``lag_map``, ``designated``          lag           resolver, walker                     64 x 6 map, 16 x 64 masks
``alloc_*``                          resolver      release                              tag taken, handle, bitmap part, list part
``free_tag_valid``, ``free_tag``     release       resolver                             next free tag
``bm_valid``, ``bm_ready``, ``bm``   resolver      expander                             ``bitmap_job_t``, never an empty bitmap
``ls_valid``, ``ls_ready``, ``ls``   resolver      walker                               ``list_job_t``
``lane_valid[1:0]``, ``lane[1:0]``,  expander      copy router                          two ``copy_t`` in different quadrants
``lane_ready``
``bm_done_valid``, ``bm_done_tag``   expander      release                              last copy of a bitmap has left
``wk_valid``, ``wk_ready``, ``wk``   walker        copy router                          one ``copy_t``
``ls_done_valid``, ``ls_done_tag``   walker        release                              walk ended
``stage_valid[q]``, ``stage[q]``     copy router   quadrant q                           one ``copy_t`` per cycle; the quadrant
                                                                                        always takes it
``result_valid``, ``result_tag``,    quadrant q    release                              copy queued (kept) or dropped
``result_kept``
``tbl_*``                            tables        resolver, lag, storm, walker         table bus (below)
``busy``                             every unit    top                                  any valid state held, for the root gates
==================================== ============= ==================================== ===========================================

Table bus. ``mre_tables`` drives ``tbl_valid`` for one cycle with ``tbl_write``, ``tbl_target`` (``table_t``), ``tbl_index`` (11 bits) and ``tbl_wdata`` (64 bits). The unit that owns the target answers with a one-cycle ``tbl_ack`` and ``tbl_rdata`` some cycles later, and drives both to zero otherwise, so that the answers are ORed. Only one access is outstanding. A unit takes the access into its memory in a cycle of its own choosing, stalling its datapath for that cycle. For ``TBL_NODE`` the walker computes the check bits and applies ``node_flip`` (39 bits, from ``mre_tables``) before it writes. The status inputs of ``mre_tables`` are one-cycle pulses: ``drop[q]`` from each quadrant, and ``double_error``, ``walk_limit`` and ``corrected`` from the walker.

Pipeline
--------

Latency is counted from the edge at which a request is accepted (edge 0) to the edge at which its first copy is in an egress register. The request passes two ungated registers before the resolver, so that the root clock gates get their enables a cycle ahead.

==== ================================================= =================================================
Edge Bitmap request                                    List request
==== ================================================= =================================================
0    request in the input register                     same
1    request in the skid stage of ``mre_req_in``       same
2    bank, bitmap and isolation addresses taken by     record bank address taken
     the SRAMs
3    bank outputs selected, masked and registered      group record registered
4    tag taken, bitmap job registered                  tag taken, context allocated, head at the node
                                                       address
5    expander holds the bitmap                         node word in the node output register
6    first two copies out of the expander              corrected node word registered
7    staging FIFO                                      LAG pick, copy registered
8    egress register through the bypass                staging FIFO
9                                                      egress register through the bypass
==== ================================================= =================================================

Both paths fit in 10 cycles only with the queue bypass.

Walker loop
~~~~~~~~~~~

Each context has at most one node read in flight. The node memory takes the address at edge n, the word is in the node output register at edge n+1, and the next address must be at the memory by edge n+2. One context reads a node every two cycles, and two or more interleaved contexts read one node per cycle. The loop runs from the node output register through correction of the 11 pointer bits and a one-hot select to the address. The issue choice is made a cycle ahead and registered as two candidates: the context whose node is returning, and the oldest other ready context, whose pointer is held in a register. A third registered bit says that the other candidate is older than the returning one. The corrected end-of-list bit and that bit pick between the two candidates, so a list's end wastes no read slot, and after a table write takes a node cycle the older context goes first again. When a copy cannot enter its staging FIFO every context stalls, so copies of two packets from one node reach a port in request order.

The node output register is a walker register that takes the macro's output, so the loop starts from a flop. Copies leave through a five-entry queue, and a context issues only while the reads in flight and the queued copies number fewer than five, which is the least that keeps one node per cycle. The corrected node word is registered before the LAG pick, which compares all 64 map entries with the LAG, ANDs the members with the designated mask and encodes the lowest set bit in the next cycle.

Unit details
~~~~~~~~~~~~

Each waiting request in ``mre_req_in`` keeps the storm mask of its class as it stood two edges after it was accepted, so a policer update reaches exactly the requests that the interface page allows, however long the resolver stalls them.

The expander picks its two quadrants in round-robin order, starting after the last quadrant it served. A fixed lowest-first order leaves single-copy cycles at the end of every other 63-copy flood.

A queue slot that the scheduler has picked stays taken until the register file has read it, so the read and the write of one cycle never meet on one half-word. A copy that arrives in the cycle after a full queue's pick is therefore still dropped.

The release unit registers every event on entry and sends a release two cycles after a packet's last event, and the tag is free again in the cycle after its release.

After a core reset the table engine takes no access until it has seen the synchronized request toggle at zero once. That relies on the core reset lasting at least 4 ``apb_clk`` edges. The core's held answer takes no reset, because the APB side may read it after a core reset.

Size
----

At ``WALKER_CONTEXTS`` = 8 the first synthesis gave 32,854 cells and placement 40,636 instances with taps (run record "Run 02: first synthesis and the size of the walker"). The plan's estimate of 48,000 placed instances assumed more logic than the units need. ``WALKER_CONTEXTS`` is therefore 12, the top of the accepted range, which gives 33,961 synthesized cells. The planned size was corrected to about 45,000 placed instances with the clock tree and repair buffers. The routed layout of Run 13 had 45,908 instances before fill, taps included. The electrical limits of Run 14 added about 6,000 repair buffers, and the routed layout of Run 15 has 51,348 instances before fill (5,019 of them taps), of which sign-off counts 46,329 placed cells. That is above the plan's 48,000, which the limits allow for, since they bound the size at twice the estimate.

Memories
--------

=============================== ====================== ===== ==================== =========================
Use                             Macro                  Count Wrapper              Notes
=============================== ====================== ===== ==================== =========================
Flood membership, 1,024 domains ``fakeram_256x64``     4     ``mre_sram_256x64``  bank by domain[9:8]
Group bitmaps, 512 groups       ``fakeram_256x64``     2     ``mre_sram_256x64``  bank by group[8]
Group records                   ``fakeram7_256x32``    2     ``mre_sram_256x32``  bank by group[8]
List nodes, 2,048               ``fakeram7_2048x39``   1     ``mre_sram_2048x39`` 32 data and 7 check bits
Port isolation                  ``fakeregfile_64x64``  1     ``mre_rf_64x64``     1R1W
Copy queues, 16 per port        ``fakeregfile_128x64`` 4     ``mre_rf_128x64``    1R1W, two copies per word
=============================== ====================== ===== ==================== =========================

SRAM read data is valid only in the cycle after a read, and the unit registers it then. The register files return the old word for a read of the address being written. The kit ships no usable model for the register files, so ``tb/models/`` holds our own models of all five macros.

Clocks, resets and gating
-------------------------

``clk`` enters at the middle of the north edge. A first level of clock gates sits near the die centre, one each for the resolver with its banks, the expander, the walker with the node memory, each quadrant, the release unit and the tables. Each gate's enable comes straight from a flop beside it, set a cycle ahead of the work from the ``busy`` outputs of the unit and of every unit upstream of it. When nothing is pending, only the input registers, the credit registers, the synchronizers and these enable flops clock, and the SRAM clocks stop too. Finer gates inside each unit are inferred by synthesis from register enables.

Each domain's reset goes through ``mre_reset_sync``: two flops with an asynchronous clear, then two plain flops. The first pair's output closes the port handshakes (``req_ready``, ``egN_valid``, ``rel_valid``, ``apb_pready``) as soon as the reset pin falls. The synchronous reset ``rst`` comes from the second pair, so its assertion is synchronous too and no register sees it part way through a cycle. The port gates stay closed until ``rst`` has been released. Every root gate's enable flop is forced to one while ``rst`` is asserted, so the flops behind a closed gate still see their reset.

The APB crossing holds address, write flag and data in ``apb_clk`` registers and sends a toggle to the core through ``mre_sync``. The core performs the access, holds read data and error, and toggles back. Each side receives the other side's reset through a synchronizer, and both toggles are held at zero while either reset is asserted, so a reset of one side never repeats or loses an access. The held address and data take no reset.

Scan
----

Eight chains of near equal length are stitched by location after global placement. The APB domain's flops form the end of one chain behind a lockup latch. No chain ends on a synchronizer's first stage. The clock gates' test enables are tied to ``scan_en``.

Release 1.1's ECO adds the four flops of the ``STATUS`` drop flags to one chain and leaves the others as they are (Release 1.1 ECO). The ECO picks the chain by where it places the flops, and both revisions get the same places, so chain 1 takes them in both, between ``u_resolver.queue[321]`` and ``u_resolver.queue[316]``. The table gives the flop count of each chain, read from the chain descriptions of the 1.0 layout and of the ECO. The scan shift simulation reads the same descriptions, so the test follows them.

===== ================================ ============ ============
Chain Ports                            1.0          1.1
===== ================================ ============ ============
0     ``scan_in[0]``, ``scan_out[0]``  1,097        1,097
1     ``scan_in[1]``, ``scan_out[1]``  1,097        1,101
2     ``scan_in[2]``, ``scan_out[2]``  1,097        1,097
3     ``scan_in[3]``, ``scan_out[3]``  1,097        1,097
4     ``scan_in[4]``, ``scan_out[4]``  1,096        1,096
5     ``scan_in[5]``, ``scan_out[5]``  1,096        1,096
6     ``scan_in[6]``, ``scan_out[6]``  1,096        1,096
7     ``scan_in[7]``, ``scan_out[7]``  1,096        1,096
Total                                  8,772        8,776
===== ================================ ============ ============

Chain 2 also holds the lockup latch, between its last ``clk`` flop and its ``apb_clk`` flops.

During shift, ``scan_en`` has the 4 ns input budget of the shift constraints, counted like every budget from the mean clock arrival at the port registers. After a rising edge of the tester clock it must keep its old value at least until that arrival, and it must be valid at most 4 ns after it. The layout gives the paths from ``scan_en`` two core cycles, so no rising edge of ``clk`` or ``apb_clk`` may reach the block within 2,222 ps after ``scan_en`` changes. A change inside the 4 ns budget keeps that at the 10 ns shift period, since the next edge is then more than 5 ns away. The scan shift simulation asserts this rule at every clock edge (Umangite-MRE checks, Scan shift).

Floorplan
---------

Outline
~~~~~~~

The outline was set at RTL freeze from the synthesized netlist at a starting utilization of 52%. ``flow/outline.py`` counts every plain flop at the area of the scan flop that replaces it after the floorplan, adds the macros, and makes the core 1.4 times as tall as it is wide. The width is then rounded up to ten sites (0.54 um) and the height to whole rows (0.27 um). For the frozen netlist, as built with Run 13's scripts, that gives:

================================== ===================================================================
Quantity                           Value
================================== ===================================================================
Standard cells                     5,235.8 um2
Standard cells, scan flops counted 5,875.5 um2 (8,776 flops)
Macros                             9,660.3 um2 (14)
Core area needed                   (5,875.5 + 9,660.3) / 0.52 = 29,876.6 um2
Core width                         sqrt(29,876.6 / 1.4) = 146.08, rounded up to 146.34 um (271 x 0.54)
Core height                        1.4 x 146.34 = 204.88, rounded up to 204.93 um (759 rows)
Core                               146.34 x 204.93 um = 29,989.5 um2, 51.8% used
Die                                core and 2.16 um on each side, 150.66 x 209.25 um = 31,526 um2
================================== ===================================================================

The script now writes this core whatever the netlist, and only records what the netlist at hand would give, so that resynthesis for a constraint or a repair can't move the floorplan. For Run 14's netlist, synthesized under the electrical limits, it records 5,282.3 um2 of standard cells (5,922.0 um2 with the 8,776 scan flops counted), which would give the same core at 51.96%.

The node memory (``fakeram7_2048x39``) is 20.33 x 166.6 um, longer than the core is wide, so it can only stand north to south along the long side. It gets a strip of its own, centred on the core's height, with its pins along its whole west edge.

Macros
~~~~~~

The macros are placed in columns that follow the data flow from west to east. Requests enter on the west edge and pass between the flood banks to the resolver. The flood column and the group column face each other across the resolver, the walker loop runs from the resolver across the walker band to the node strip, and the quadrant band holds one queue file per quadrant near the east edge. The table is read from Run 15's final DEF, and revision B has the same placement. DEF orientation ``FN`` is the flow's ``MY``, a mirror about the vertical axis.

========================================== ====================== ====== =========== ====== ====== ====== =========
Instance                                   Macro                  Orient x from (um) y from x to   y to   Pins face
========================================== ====================== ====== =========== ====== ====== ====== =========
``u_resolver.g_flood[0].u_bank.u_macro``   ``fakeram_256x64``     FN     19.66       162.00 36.38  204.00 east
``u_resolver.g_flood[1].u_bank.u_macro``   ``fakeram_256x64``     FN     19.66       118.80 36.38  160.80 east
``u_resolver.g_flood[2].u_bank.u_macro``   ``fakeram_256x64``     FN     19.66       51.84  36.38  93.84  east
``u_resolver.g_flood[3].u_bank.u_macro``   ``fakeram_256x64``     FN     19.66       8.64   36.38  50.64  east
``u_resolver.u_isolation.u_macro``         ``fakeregfile_64x64``  N      50.22       90.72  58.58  118.72 west
``u_resolver.g_group[0].u_bitmap.u_macro`` ``fakeram_256x64``     N      62.59       164.16 79.31  206.16 west
``u_resolver.g_group[0].u_record.u_macro`` ``fakeram7_256x32``    N      62.59       120.96 70.95  162.96 west
``u_resolver.g_group[1].u_record.u_macro`` ``fakeram7_256x32``    N      62.59       47.52  70.95  89.52  west
``u_resolver.g_group[1].u_bitmap.u_macro`` ``fakeram_256x64``     N      62.59       4.32   79.31  46.32  west
``u_walker.u_nodes.u_macro``               ``fakeram7_2048x39``   N      100.76      21.60  121.09 188.20 west
``g_quad[0].u_quadrant.u_queues.u_macro``  ``fakeregfile_128x64`` FN     125.12      166.32 133.48 199.92 east
``g_quad[1].u_quadrant.u_queues.u_macro``  ``fakeregfile_128x64`` FN     125.12      114.48 133.48 148.08 east
``g_quad[2].u_quadrant.u_queues.u_macro``  ``fakeregfile_128x64`` FN     125.12      62.64  133.48 96.24  east
``g_quad[3].u_quadrant.u_queues.u_macro``  ``fakeregfile_128x64`` FN     125.12      12.96  133.48 46.56  east
========================================== ====================== ====== =========== ====== ====== ====== =========

The flood banks are mirrored so that their pins face east into the resolver, banks 0 and 1 north of the request channel and banks 2 and 3 south of it. The group column holds a record bank and a bitmap bank on each side of its own channel, the record banks next to the channel, with the pins facing west into the resolver, so both columns converge on it. The isolation file sits in the resolver at the mouth of the group channel, level with the request channel. The walker band runs between the group column and the node strip, and the walker loop crosses from the node memory's west pins into it. East of the strip the queue files are mirrored so that their pins face the egress logic between them and the east edge, quadrant 0 at the north, each beside its link's stretch of the east edge.

Channels, halos and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script gives its coordinates on a 150 x 210 um plan and scales them to the core, by 0.976 in both directions. Each macro then moves up by up to seven rows until its pins sit on M4 tracks (Run 04), so the channels in the DEF differ from the plan by up to 2.16 um.

=============================== ======================================================================= ==========================
Space                           Plan                                                                    In the DEF (um)
=============================== ======================================================================= ==========================
Request channel                 26 um, 25.4 um at the core's scale                                      24.96 (y 93.84 to 118.80)
Group channel                   the isolation file and two halos and two rows, 28 + 4 + 0.54 = 32.54 um 31.44 (y 89.52 to 120.96)
Resolver, flood to group column plan x 35 to 62                                                         26.21 (x 36.38 to 62.59)
Isolation file to group column  two halos, 4 um                                                         4.01
Walker band                     plan x 79 to 100                                                        21.46 (x 79.31 to 100.76)
Node strip to queue files       two halos, 4 um                                                         4.02
Queue files to core edge                                                                                15.02 (x 133.48 to 148.50)
=============================== ======================================================================= ==========================

Every macro has a halo of 2 um on each side, which is a placement blockage, and the rows under it are cut by the tap step. The macros' power grids use half of it (below). Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only the supply. The root clock gates and their enable flops are fixed at the die centre before placement (Clock tree).

Pin sides
~~~~~~~~~

Pins on the east and west edges are on M4 and those on the north and south edges on M5. Each group is spread evenly over its stretch of the edge, in bus order, and each pin is then snapped to a track, so neighbouring pins of a group stand at two spacings one track (48 nm) apart, for example 288 and 336 nm along the request bus. The spans below are between the first and last pin centres, from Run 15's final DEFs. Every position is listed in the pin positions page (Umangite-MRE pin positions).

====================================== ============================================================== =========================
Ports                                  Base revision                                                  Revision B
====================================== ============================================================== =========================
``req_*``                              west, y 90.16 to 119.10, at the request channel                same
``pol_*``                              west, y 58.96 to 85.88                                         same
``eg0_*``                              east, y 163.40 to 187.36                                       same
``eg1_*``                              east, y 114.59 to 138.59                                       same
``eg2_*``                              east, y 62.89 to 86.84                                         same
``eg3_credit``                         east, y 5.29 to 11.72                                          south, x 129.71 to 137.05
``eg3_data``, ``eg3_valid``            east, y 12.16 to 29.29                                         south, x 141.18 to 150.16
``clk``, ``rst_n``                     north, x 75.32 and 77.29                                       same
``apb_clk``, ``apb_rst_n``, ``apb_p*`` north, x 33.13 to 62.51, over the table engine                 same
``rel_*``                              north, x 80.51 to 98.46, over the walker band                  same
``scan_in[k]``, ``scan_out[k]``        south, one pair in each eighth of the width, x 10.81 to 139.84 same
``scan_en``                            south, x 75.32                                                 same
====================================== ============================================================== =========================

Revision B takes link 3 to the south edge at quadrant 3's corner. The data and valid pins sit east of the last scan pair, under their port buffers, and the credits west of it. With the data pins west of the pair their wires ran under the quadrant's clock trunk and moved its registers' clock by up to 1.7 ps (Run 11).

Power grid
----------

Core grid
~~~~~~~~~

The core grid runs from the rails of the rows on M1 and M2 up to the M8 and M9 straps, which are the block's supply pins. Above M2 every layer carries its straps in VDD and VSS pairs, and the pitch below is that of one net. Where the straps lie is given in the integration notes (Umangite-MRE integration notes, Power).

===== ============== ========== =================== ========== ==========
Layer Direction      Width (um) VDD to VSS gap (um) Pitch (um) Vias up to
===== ============== ========== =================== ========== ==========
M1    along the rows 0.018                          0.54       M2
M2    along the rows 0.018                          0.54       M5
M5    vertical       0.12       0.072               5.4        M6
M6    horizontal     0.288      0.096               5.4        M7
M7    vertical       0.544      0.64                10.8       M8
M8    horizontal     1.6        2.0                 10.8       M9
M9    vertical       1.6        2.0                 21.6
===== ============== ========== =================== ========== ==========

The via arrays from M6 to M7 and from M8 to M9 have their cut pitch widened (0.078 and 0.114 um). The stock M6 to M7 arrays put cuts 34 nm apart where the rules want 45 nm, and the stock M8 to M9 arrays break the GDS's wire checks. M8 runs at half the M9 pitch because with one M8 pair across each queue file the north-east file still read 4.6% of static drop (Run 12). M9 keeps 21.6 um, which the feed points follow.

Macro grids
~~~~~~~~~~~

The macros' supply pins are M4 rails, which the macro grids cross with straps of their own. Both grids have a halo of 1 um, half the placement halo, so that the rails of the rows beside a macro still meet a strap.

============= ======================= =================================================================== ========================
Grid          Macros                  Straps over the macro                                               Reaches the core grid at
============= ======================= =================================================================== ========================
Default       the nine SRAMs          M5 0.12 um and M6 0.288 um, both at 5.4 um                          M7
Register file the five register files M5 0.12 um at 1.08 um, M6 0.288 um at 5.4 um, M7 0.544 um at 3.6 um M8
============= ======================= =================================================================== ========================

A register file is 8.36 um wide, narrower than the 10.8 um pitch of the core's M7 pairs, so its M6 straps could miss the M7 pair of one net (Run 03). Two M5 straps across the isolation file also carried too little current, and it read 16% of static drop (Run 12). The register files' own M5 straps at a fifth of the pitch and their M7 straps joined to M8 fix both.

Feed points and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The IR analysis feeds the grid at the M9 straps through an assumed flip-chip array, because the chip's bump map is not fixed. There are 20 pads of 16 um at a 43.2 um pitch both ways, VDD and VSS alternating in a checkerboard, and each lands on its own rail's strap of every second M9 pair. The integration notes state the array as a requirement on the chip (Umangite-MRE integration notes, Power).

======================================== ========= =================== =================== ========================================
Grid                                     Run       Worst rail          Other rail          Worst point
======================================== ========= =================== =================== ========================================
Run 10's grid                            12        VDD 15.9% (112 mV)  VSS 3.97% (27.8 mV) isolation file, (54.4, 104.64) um
register file grid, before the M8 change 12, trial VDD 4.58%           VSS within 3%       queue file 0
register file grid, M8 at 10.8 um        13        2.53%               2.53% or less       not recorded
register file grid, M8 at 10.8 um        14        VDD 2.53% (17.7 mV) VSS 1.94% (13.6 mV) VDD at queue file 0, (129.30, 183.26) um
                                                                                           VSS at queue file 1, (129.30, 131.04) um
register file grid, M8 at 10.8 um        15        VDD 2.53% (17.7 mV) VSS 1.94% (13.6 mV) VDD at queue file 0, (129.30, 183.26) um
                                                                                           VSS at queue file 1, (129.30, 131.04) um
======================================== ========= =================== =================== ========================================

The figures of Runs 14 and 15 are from their sign-off's static analysis, with each rail fed at the 30 points of its 10 pads. Run 15 reads 2.5317% and 1.9413%, against 2.5311% and 1.9389% in Run 14. Both worst points lie near the centre of a queue file, the furthest point of its grid from the core's M7 and M8 straps.

Clock tree
----------

``clk`` enters on the north edge at x 75.32 um. The tree builder starts from a BUFx12 near the pin and uses buffers only (BUFx4 to BUFx12, no inverters), so that the macro clock pins can hang below a tree buffer. Clock wires are routed on M4 to M7, and before routing they are estimated with M5's resistance and capacitance, since most of the tree ends up there.

Root gates
~~~~~~~~~~

The nine root gates (ICGx2) and their enable flops are fixed in the three rows nearest the die centre, three pairs to a row, each flop right beside its gate (x 71.6 to 79.0 um, in the rows at y 104.22, 104.49 and 104.76 um). The top tree takes the gates' clock pins as sinks along with the ungated registers, and each gate drives a tree of its own.

A root gate sits two buffers below the port, while its enable flop is a leaf of the tree. At SS the tables gate, which has the least slack of the nine, sees the edge at 103.2 ps (early, with OCV) and its enable flop at 460.7 ps (late), so the enable must settle almost 360 ps earlier in the cycle than a register input would. With the flop 1.2 um from the gate and a single inverter between them the path takes 104.9 ps, and the gate's setup check another 68.4 ps. The gates' test enables come from ``scan_en``, which the layout's constraints give two core cycles for the same reason (Run 05). Sign-off holds ``scan_en`` at 0 in the functional mode and times it under its 4 ns budget in shift mode.

============================= ====================== =========================== ===========================
Gate                          Clocks                 Enable setup slack, SS (ps) Enable setup slack, FF (ps)
============================= ====================== =========================== ===========================
``u_resolver_gate``           resolver and its banks 605.4                       846.5
``u_expander_gate``           expander               628.4                       858.1
``u_walker_gate``             walker and node memory 591.1                       838.9
``g_quad_gate[0]`` to ``[3]`` quadrants 0 to 3       676.5, 677.2, 650.0, 648.8  883.4, 883.8, 869.1, 869.4
``u_release_gate``            release unit           626.9                       857.1
``u_tables_gate``             table engine           559.5                       821.7
============================= ====================== =========================== ===========================

The slacks are from the clock report of Run 15 (``make clock-report`` on the final DEF, with each corner's SPEF and the functional constraints). The budget script gives the same figures at both corners.

Macro clock pins
~~~~~~~~~~~~~~~~

The 14 macros have 19 clock pins, one on each SRAM and a read and a write clock on each register file. A macro clock pin is 25 fF, as much as 50 register clock pins, and left on its net it gets a tree of its own from the tree builder, far earlier than the registers. The pins are therefore taken off their nets before the tree is built. Afterwards each gets a BUFx8 of its own, 2.5 um outside the macro edge nearest the pin and level with it, fed from the net one level above the leaf nearest the pin. No leaf then carries a macro, and the macro's clock comes from the same level of the tree as the registers around it. In Run 09 this took the worst clock pin slew at TT from 120.2 to 37.5 ps and the port register skew at SS from 64.5 to 15.5 ps.

The net one level above a leaf was built for registers, and its driver can stand far from the macro edge. At the end of such a wire the macro buffer sees a slow edge. In Run 14 the buffers of the group 0 bitmap and record banks hung on the first net of the resolver's tree, about 90 um from its driver, and their inputs were at 92.8 and 90.0 ps at SS, over the 85 ps clock limit. A macro buffer more than 45 um from its net's driver (measured along x and y) therefore gets a BUFx12 repeater halfway between the two (``flow/post_cts.tcl``). The clock tree stage's log has one line for each, with the words "fed through" and the distance. In Run 15 that is 11 of the 19 buffers:

============================================== ===============================
Macro clock pins fed through a repeater        Distance from the net's driver
============================================== ===============================
quadrant 1's queue file, ``wclk`` and ``rclk`` 75.8 and 76.0 um
quadrant 2's queue file, ``wclk`` and ``rclk`` 102.8 and 103.0 um
flood banks 0, 1 and 3                         88.2, 45.0 and 47.8 um
group 0 bitmap and record banks                128.9 and 85.5 um
group 1 bitmap bank                            53.9 um
node memory                                    45.9 um
============================================== ===============================

With OpenROAD's timer on Run 15's final DEF and slow SPEF, the inputs of the group 0 bitmap and record buffers are now at 26.3 and 21.1 ps at SS, and no repeater input is above 61.9 ps. A repeater adds its own delay, so the macros do not all stay level with their registers (below).

Aims and figures
~~~~~~~~~~~~~~~~

The tree builder's skew bound is 40 ps (3.6% of the period) and its slew aim 60 ps at SS, which keeps the clock pins well under sign-off's limit of 60 ps at TT. The bound applies while the tree is built. The macro buffers, their repeaters, repair and routing come afterwards, and nothing holds the routed tree to it. In Run 15 the builder's own estimate was 21.8 ps before the macro buffers were added, as in Run 14. No insertion delay is aimed for, since every port budget counts from the mean arrival at the port registers. The mean is taken midway between the early and late arrival, as the constraints' ``at_mean_arrival`` takes it.

================================================ =========================== ================ ============================
Figure                                           Limit                       Measured         Source
================================================ =========================== ================ ============================
Clock pin slew, TT                               60 ps                       38.5 ps          Run 15, sign-off
Clock transition, SS                             85 ps (the constraints)     63.6 ps          Run 15, clock report
Clock skew                                       report only                 44.8 ps          Run 15, sign-off
Port register skew, SS                           55.55 ps (5% of the period) 19.6 ps          Run 15, sign-off
Mean arrival of ``clk`` at the registers, SS     none                        427.4 ps         Run 15, budget script
Mean arrival of ``clk`` at the registers, FF     none                        224.8 ps         Run 15, budget script
Mean arrival of ``apb_clk`` at the registers, SS none                        151.5 ps         Run 15, budget script
================================================ =========================== ================ ============================

The clock report gives the insertion delay and skew of each group of sinks from nominal late arrivals, without the derates. Run 15's figures are below. The macro row counts all 19 macro clock pins and comes from the clock report on Run 16's layout, which is Run 15's. Until then the report took a macro pin only where the timer saw a register clock, which leaves out the register files' write clocks because they launch nothing, so it read 14 pins with means of 437.3 and 229.2 ps.

========================== ===== ========================== ======== ========================== ========
Sinks                      Count Insertion delay, SS (ps)   Skew, SS Insertion delay, FF (ps)   Skew, FF
========================== ===== ========================== ======== ========================== ========
``clk`` registers          8,695 420.1 to 473.3, mean 438.2 53.2     217.2 to 243.3, mean 229.7 26.1
``clk`` port registers     412   427.8 to 448.9, mean 437.8 21.1     222.8 to 239.2, mean 232.5 16.3
``clk`` macros             19    378.7 to 544.1, mean 434.6 165.4    195.0 to 282.2, mean 228.9 87.2
``apb_clk`` registers      93    149.8 to 159.8, mean 156.2 10.0     75.8 to 81.2, mean 79.7    5.4
``apb_clk`` port registers 84    150.8 to 159.8, mean 156.6 9.0      77.0 to 81.2, mean 80.0    4.2
========================== ===== ========================== ======== ========================== ========

The macros spread furthest. Flood bank 0, whose buffer is fed through a repeater 88.2 um from its net's driver, is latest at 544.1 ps at SS, about 100 ps after the mean of the resolver's tree (445.5 ps). The group 1 bitmap bank is earliest at 378.7 ps. Sign-off's setup and hold checks include these arrivals.

Sign-off's clock skew is the spread of all ``clk`` register sinks at SS, midway between early and late latency. It fell from 72.5 ps in Run 14 to 44.8 ps in Run 15. Its latest sink is ``u_resolver.queue[227]`` (463.8 ps), five buffers below the resolver's root gate, and its earliest ``u_release.live[1]`` (419.0 ps), as its clocks check lists them. The clock report counts the same 8,695 pins but reads 53.2 ps, for three reasons. It reads the flow's SPEF rather than sign-off's own extraction (2.5 ps). It takes the late arrival rather than the midpoint between early and late with the derates (3.9 ps), and the early edge is earlier even without derates, because the timer loads it with the low end of each pin's capacitance range. It also takes the lockup latch ``scan_lockup_2`` at its rising arrival (420.1 ps), where sign-off takes its falling edge (2.0 ps). With all three changed in turn, our timer gives 44.763 ps, exactly sign-off's figure (Run 16). The repeaters are the only change to the layout flow since Run 14. The first net of the resolver's tree, which leads to ``u_resolver.queue[227]``, now ends at four repeaters halfway to the macro buffers that it reached in Run 14, so it carries about half the wire to them. The spread costs nothing that sign-off judges, since the port registers stay within 19.6 ps of their mean and Run 15 meets setup by 87.2 ps at SS and hold by 30.0 ps at SS and 8.8 ps at FF. Sign-off's port skew figure reads 32.2 ps only because it is the worst of both modes, and in shift mode every scan register counts as a port register, against a bar of 500 ps.

The timer does not judge ``set_max_transition -clock_path``. It holds every pin, clock pins included, to the 160 ps data limit, so neither its slew report nor sign-off's electrical slew items, which read against 160 ps, can show a clock pin over 85 ps. The clock report checks the clock limit instead. It reads the limit from the constraints and the slew of every pin on the DEF's clock nets (Umangite-MRE checks, Clock report). On Run 15 it read 12,161 pins. The worst was 63.6 ps at SS, at ``clkbuf_3_3__f__09599_/A`` in quadrant 1's tree, and 47.9 ps at FF, so the limit is met.

Macro clock arrivals
~~~~~~~~~~~~~~~~~~~~

The table gives each macro clock pin's arrival beside the worst setup slack on either side of the macro. The input side is the paths that end at the pins that the clock pin checks (address, data and enables), and the output side the paths from its read data into registers. A write clock launches nothing, so it has no output side. Arrivals are nominal late rising arrivals, as in the clock report, and the offset is taken from the mean over the registers of the same root gate. Slacks are with the constraints' derates. The macro buffer hangs on the net named in the last column, either directly or through a repeater. The figures are from ``make macro-clock-slack`` (``scripts/macro_clock_slack.tcl``) on Run 16's final DEF and slow SPEF at SS. Run 16's layout is Run 15's.

============================== ============ ============ =========== =========== ============ ===============================
Clock pin                      Arrival (ps) Subtree mean Offset (ps) Input slack Output slack Hangs on
                                            (ps)                     (ps)        (ps)
============================== ============ ============ =========== =========== ============ ===============================
Quadrant 0 queue file ``rclk`` 459.2        440.5        +18.7       790.6       391.7        level 2 net
Quadrant 0 queue file ``wclk`` 459.1        440.5        +18.6       212.6                    level 2 net
Quadrant 1 queue file ``rclk`` 442.3        442.7        -0.4        707.0       350.9        level 2 net, repeater
Quadrant 1 queue file ``wclk`` 442.9        442.7        +0.2        116.7                    level 2 net, repeater
Quadrant 2 queue file ``rclk`` 438.8        430.0        +8.7        646.3       411.1        level 2 net, repeater
Quadrant 2 queue file ``wclk`` 438.8        430.0        +8.8        185.2                    level 2 net, repeater
Quadrant 3 queue file ``rclk`` 394.2        431.6        -37.4       681.8       543.4        level 2 net
Quadrant 3 queue file ``wclk`` 394.1        431.6        -37.5       313.4                    level 2 net
Flood bank 0                   544.1        445.6        +98.5       390.8       204.4        level 3 net, repeater
Flood bank 1                   538.2        445.6        +92.6       487.8       222.1        level 3 net, repeater
Flood bank 2                   481.2        445.6        +35.6       461.6       176.1        level 3 net
Flood bank 3                   380.2        445.6        -65.4       293.3       262.0        resolver root net, repeater
Group 0 bitmap bank            394.5        445.6        -51.1       290.2       308.7        resolver root net, repeater
Group 0 record bank            388.2        445.6        -57.4       358.0       292.0        resolver root net, repeater
Group 1 bitmap bank            378.7        445.6        -66.9       353.9       317.4        resolver root net, repeater
Group 1 record bank            395.3        445.6        -50.3       487.7       279.0        level 2 net
Isolation file ``rclk``        399.9        445.6        -45.7       423.1       416.2        leaf net
Isolation file ``wclk``        400.8        445.6        -44.8       458.3                    leaf net
Node memory                    487.1        434.9        +52.2       122.0       704.7        level 6 net, repeater
============================== ============ ============ =========== =========== ============ ===============================

None of these arrivals was aimed for. The clock tree step (``flow/post_cts.tcl``) decides only where a macro buffer hangs, on the net one level above the leaf nearest the pin. The repeater is added when that net's driver is more than 45 um away, for the sake of the edge rate. Nothing then compares the macro's arrival with its registers', so the offsets are left as they fell, and the depth of the chosen net decides them. The queue files of quadrants 0 to 2 land within 19 ps of their registers' mean, while quadrant 3's, on a level 2 net of its own tree as well, is 37 ps early. Four of the resolver's macros are nearest to a leaf that sits right under the resolver's root net. Their buffers therefore hang on that root net and run 51 to 67 ps early, repeater and all. Flood banks 0 and 1 hang on a level 3 net whose six registers below already see the clock at 473.1 ps on average. Behind repeaters 88.2 and 45.0 um from that net's driver, they come 93 to 99 ps late.

At present the offsets cost no setup margin. A late macro clock gives time to the paths into the macro and takes it from the paths out of it, and an early one the reverse. Every slack in the table is 116.7 ps or more, against the design's worst setup slack of 87.2 ps. The tightest sides are the write paths from the copy router into quadrant 1's queue file (116.7 ps) and the inputs of the node memory (122.0 ps). The node memory's clock is 52 ps late, which favours that side. Hold into and out of the macros is not in the table. Sign-off's hold checks include it, and the design meets hold by 8.8 ps at FF.

The tree is not changed in this release. The next step would be to choose each macro buffer's net by arrival rather than by distance, taking the tree net whose arrival plus the buffer's and repeater's delay comes nearest the mean of the registers that the macro exchanges data with. The clock report could then hold every macro clock pin to a bound around its subtree mean. Where one side of a macro is tight, as the node memory's inputs are, its offset could instead be chosen on purpose.

Budgets
-------

Every port budget is an external delay counted from the mean clock arrival at the port registers (Umangite-MRE integration notes, Port timing). What is left inside the block is the period less the budget and the 35 ps setup uncertainty, for example 1,111 - 500 - 35 = 576 ps on the request bus. The block is timed at SS with 5% OCV (late delays x 1.05, early x 0.95, and the macros x 1.10 and x 0.90), so the time that a path uses holds its derated data delay, the setup or clock-gating check at its end, and the gap between the late clock at the reference register and the early clock at the capturing one. The used time is what is left less the measured slack.

Take the request bus. Its worst path runs from ``req_valid`` through the input buffer, two hold buffers, three gates and one more hold buffer into ``u_req_in.ready_q``, which it reaches 279.6 ps after the external delay. The register's setup takes 32.5 ps. Its clock arrives at 402.0 ps (early), 59.9 ps before the reference register's at 461.9 ps (late), and about 43 ps of that gap is the OCV on the two clock paths. Together that is 372.0 ps, which leaves 204.0 ps.

The figures were measured on Run 15 with OpenROAD's timer (``scripts/budgets.tcl``), on the final DEF and slow SPEF with the functional constraints. Revision B's rows come from its own final layout with its own functional constraints. The shift rows come from the shift constraints, in which every port has 4 ns and what is left is 10,000 - 4,000 - 35 = 5,965 ps.

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 8 30 8 8

   * - Interface
     - Ports
     - Budget (ps)
     - Left (ps)
     - Worst setup path, SS
     - Slack (ps)
     - Used (ps)
   * - Request in
     - ``req_valid``, ``req_data``
     - 500
     - 576
     - ``req_valid`` to ``u_req_in.ready_q``
     - 204.0
     - 372.0
   * - Request in, revision B
     - ``req_valid``, ``req_data``
     - 590
     - 486
     - ``req_valid`` to ``u_req_in.ready_q``
     - 114.0
     - 372.0
   * - Request ready
     - ``req_ready``
     - 500
     - 576
     - ``u_core_reset.port_open[0]`` to ``req_ready``
     - 281.2
     - 294.8
   * - Policer
     - ``pol_valid``, ``pol_data``
     - 445
     - 631
     - ``pol_data[18]`` to ``u_storm.update[18]``
     - 321.1
     - 309.9
   * - Credits, links 0 to 2
     - ``eg0_credit`` to ``eg2_credit``
     - 445
     - 631
     - ``eg2_credit[11]`` to a clock gate's enable (``clockgate$_208``)
     - 184.3
     - 446.7
   * - Credits, link 3
     - ``eg3_credit``
     - 445
     - 631
     - ``eg3_credit[12]`` to ``clockgate$_207``
     - 211.4
     - 419.6
   * - Credits, link 3, revision B
     - ``eg3_credit``
     - 555
     - 521
     - ``eg3_credit[12]`` to ``clockgate$_207``
     - 90.2
     - 430.8
   * - Egress, links 0 to 2
     - ``egN_valid``, ``egN_data``
     - 445
     - 631
     - ``g_quad[1].u_quadrant.eg_data[4]`` to ``eg1_data[4]``
     - 354.8
     - 276.2
   * - Egress, link 3
     - ``eg3_valid``, ``eg3_data``
     - 445
     - 631
     - ``g_quad[3].u_quadrant.eg_valid`` to ``eg3_valid``
     - 382.1
     - 248.9
   * - Egress, link 3, revision B
     - ``eg3_valid``, ``eg3_data``
     - 555
     - 521
     - ``g_quad[3].u_quadrant.eg_valid`` to ``eg3_valid``
     - 274.4
     - 246.6
   * - Release
     - ``rel_valid``, ``rel_handle``, ``rel_count``
     - 500
     - 576
     - ``u_release.rel_count[0]`` to ``rel_count[0]``
     - 322.3
     - 253.7
   * - Scan in
     - ``scan_in``
     - 500
     - 576
     - ``scan_in[7]`` to ``g_quad[3].u_quadrant.head[19]`` (SI)
     - 254.7
     - 321.3
   * - Scan out, core chains
     - ``scan_out``
     - 500
     - 576
     - ``u_lag.lag_map[63]`` to ``scan_out[3]``
     - 318.2
     - 257.8
   * - Scan out, chain ending in the APB domain
     - ``scan_out``
     - 500 within the 1,111 ps crossing bound
     - 611
     - ``u_apb.held_addr[3]`` to ``scan_out[2]``
     - 123.2
     - 487.8
   * - APB in (10 ns)
     - ``apb_psel`` and the other inputs
     - 4,000
     - 5,965
     - ``apb_psel`` to an APB clock gate's enable (``clockgate$_3``)
     - 5,695.6
     - 269.4
   * - APB out (10 ns)
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 4,000
     - 5,965
     - ``u_apb.apb_pready`` to ``apb_pready``
     - 5,763.6
     - 201.4
   * - Scan enable, shift
     - ``scan_en``
     - 4,000
     - 5,965
     - ``scan_en`` to an APB clock gate's test enable (``clockgate$_3``)
     - 5,313.6
     - 651.4
   * - Scan in, shift
     - ``scan_in``
     - 4,000
     - 5,965
     - ``scan_in[7]`` to ``g_quad[3].u_quadrant.head[19]`` (SI)
     - 5,643.7
     - 321.3
   * - Scan out, shift
     - ``scan_out``
     - 4,000
     - 5,965
     - ``u_lag.lag_map[63]`` to ``scan_out[3]``
     - 5,707.2
     - 257.8

The request bus and the credits are the tightest core inputs. Besides their registers the credits feed, through three OR levels, the enable of a clock gate that synthesis inferred, and that gate sees the clock 128.3 ps before the reference register (both with OCV) and has a 50.0 ps setup check. Revision B's larger external delays leave 114.0 ps on the request bus and 90.2 ps on link 3's credits. The ``scan_out`` path with the least slack starts at the APB register that ends its chain. It is bounded by the crossing's 1,111 ps rather than by the clock, carries three hold buffers for shift mode, and has no function outside shift.

In shift mode the worst ``scan_en`` path ends at the test enable of an APB clock gate. Both clocks come from one source there, and the gate sees ``apb_clk`` 380.2 ps before the ``clk`` reference register, because the APB tree is short. That gap, 200.2 ps of data and a 71.0 ps check make up the 651.4 ps used. Every other group has at least 5,518.3 ps in shift mode (``eg2_credit[11]``), and revision B's shift figures differ from the base revision's by at most 0.2 ps except on link 3, whose credits keep 5,534.2 ps and whose outputs keep 5,718.4 ps.

Hold against the 0 ps minimum delays was met on every port group, at SS and FF, in both modes and on both revisions. The least margin was at FF, 8.6 ps on ``apb_pwdata[30]``, then 17.1 ps on ``scan_in[6]`` and 20.5 ps on ``eg3_credit[1]``. At SS the least was 30.0 ps, also on ``apb_pwdata[30]``, and ``scan_en`` kept at least 203.4 ps at FF.

Electrical limits
-----------------

Both modes set a maximum transition and a maximum fanout, which the layout's repair works to and sign-off judges at every corner. They are derived at SS, where slews are largest.

================ ======== =====================================================================================
Limit            Value    Derivation
================ ======== =====================================================================================
Data transition  160 ps   Half the top of the libraries' characterized input slew range (5 to 320 ps). The
                          tables double their step at each point, so below 160 ps a lookup never falls in the
                          widest interval, and the limit is 14% of the 1,111 ps period.
Clock transition 85 ps    The 60 ps target for clock-pin slew at TT, times the smallest SS to TT slew ratio of
                          the tree's buffers in the kit's tables (1.47, BUFx12 at 80 ps input slew and 5.8 fF),
                          rounded down. A clock that meets 85 ps at SS is within 60 ps at TT.
Fanout           32       An x1 output is characterized up to 46 fF. A sink pin is about 0.6 fF (INVx1 0.58 fF,
                          BUFx2 0.51 fF) and brings about 0.8 fF of wire in this block, so 32 sinks load it to
                          about 45 fF.
================ ======== =====================================================================================

The limits are ``set_max_transition 160``, ``set_max_transition -clock_path 85`` and ``set_max_fanout 32`` in the functional, shift and revision B constraints. The SS to TT ratio of the clock buffers runs from 1.47 to 1.60 over their tables. Their effect on the layout is given in the run record "Run 14: electrical limits".

Sign-off's electrical check passed all 19 items on both revisions of Run 15, in both modes at SS, TT and FF. The worst pins at SS were the same on both revisions:

================ ======================= ========== =============================
Limit            Value                   Worst, SS  Pin
================ ======================= ========== =============================
Data transition  160 ps                  139.1 ps   ``rebuffer5785/A``
Fanout           32                      32         ``clkbuf_leaf_17__09596_/Y``
Output load      23.04 fF (Liberty)      6.8 fF     ``_44679_/Y``
================ ======================= ========== =============================

Sign-off does not judge the clock transition. The clock report checks it, and on Run 15 every clock-net pin is within 85 ps (Clock tree, Aims and figures).

RTL freeze
----------

The RTL is frozen as of the change that stops the LAG tables and the idle credit stages with the clock (commit bdbfe14). At that point the testbench covered 99.3% of the RTL's lines and 98.9% of its branches and caught 29 of 30 mutants and 18 of 20 in control logic, and the routed layout met setup and hold. Any later change to ``rtl/`` needs a reason from a report, a review or a failing test, and goes through the design review table.

Release 1.1 ECO
---------------

Release 1.1 adds four sticky flags to ``STATUS`` bits 6:3, one for each quadrant's drop of a copy (``u_tables.dropped[3:0]``, Umangite-MRE interface, Table access over APB). The change is a handful of gates and four flops, so we do not lay the block out again. Both signed-off 1.0 layouts, the base and revision B, are patched by a functional ECO, and each patched layout is signed off as release 1.1 of its revision.

Starting point
~~~~~~~~~~~~~~

The 1.0 layouts are rebuilt from committed files. The layout flow lays out the kept 1.0 netlist ``release/1.0/mre.v``, not the present RTL's synthesis. Its SHA-256 is in ``release/1.0/SHA256SUMS`` and is checked before the file is copied into the build folder, so ``make final`` and ``make eco`` give the signed-off 1.0 layouts of both revisions byte for byte. Before it starts, the ECO checks each revision's 1.0 final DEF against the SHA-256 kept for it in ``eco/eco2_start.sha256``, so it can't patch a layout that differs from the signed-off one. The present RTL's synthesis (``make synth``) is used to find the patch, in the equivalence proofs and as sign-off's synthesized netlist.

The patch is the logic that the present synthesis has and the 1.0 netlist lacks. It holds the four flag flops (``eco2_dropped_0`` to ``eco2_dropped_3``, scan flops) and 17 gates that set and clear them and put them on the read data of ``STATUS``. The read-data registers of bits 6:3 are reconnected to the new gates. The patch reuses 17 nets that the 1.0 netlist already has, each proved equal to the net of the new synthesis that it stands for, and it removes no cell. New cells are named ``eco2_*``: isolation buffers that the apply step adds ``eco2_iso_*``, and buffers that the ECO's repair adds ``eco2_buf_*``.

What the ECO may change
~~~~~~~~~~~~~~~~~~~~~~~

==================== ==============================================================================================
Item                 Rule
==================== ==============================================================================================
Cells                The patch's cells, isolation buffers and repair buffers are added in free sites. No existing
                     cell moves. A cell may be removed only when the patch lists it as replaced.
Clock tree           No clock buffer or clock gate is added, removed, resized or moved. Each new flop's clock pin
                     joins an existing leaf net of the gated clock that clocks the ``u_tables.status`` flops.
Wiring               New nets and nets that lose a pin are routed anew. Nets that only gain a pin (clock leaves,
                     and 1.0 data nets that the patch taps) keep their wires and get a branch. Every other net
                     keeps its wires.
Scan                 The new flops are stitched into one chain, the other chains stay as they are.
Ports, pins, outline Unchanged, and revision B keeps link 3 on the south edge.
==================== ==============================================================================================

Bounds
~~~~~~

Each revision is compared with its own 1.0 layout. Placed cells are the standard cells without taps, fill, decap and macros, as sign-off counts them. The 1.0 base layout has 46,329 (Size), so the change bound allows 231 cells. A new clock pin adds load to its leaf and moves the arrival at every sink on that leaf, so the arrival bound limits which leaves can take a new flop.

================================================= ================================================= ==========================
Bound                                             Limit                                             Judged by
================================================= ================================================= ==========================
Cells added, moved or resized                     at most 0.5% of the 1.0 layout's placed cells     sign-off goal
                                                                                                    ``eco2_changed_pct``,
                                                                                                    ``make eco2-checks``
Cells removed                                     only those that the patch lists (none in 1.1)     sign-off frozen and goal
                                                                                                    ``cells_removed``,
                                                                                                    ``make eco2-checks``
Clock buffers and gates                           unchanged                                         sign-off frozen,
                                                                                                    ``make eco2-checks``
Clock arrival at every existing sink, SS and FF   within 1 ps of 1.0                                ``make eco2-checks``
New flops' clock pins                             on a leaf below the ``STATUS`` flops' clock gate  ``make eco2-checks``
Ports, pins, pin order, outline                   unchanged                                         sign-off frozen
Scan chains                                       eight, the new flops in one, every chain shifts   ``make eco2-checks``
Function                                          ECO netlist equivalent to the present RTL         ``make eco2-equiv``,
                                                                                                    sign-off equiv
Latency and rates                                 the Targets table                                 sign-off goals
================================================= ================================================= ==========================

The ``STATUS`` flops share one leaf, driven by a BUFx4. One more flop there moves its other sinks by about 1.5 ps at SS, so the new flops go on other leaves of the same gate (``u_tables_gate``), which have BUFx6f drivers. The apply step estimates each leaf's shift from the driver's resistance and the added load and takes only leaves under 0.8 ps, since the extracted shift has come out up to 14% above the estimate. It then puts the flop beside that leaf's sinks. The leaves with room lie 15 to 90 um from the table engine's logic, which lengthens the new data wires but costs no slack that binds.

The patch taps 17 nets of the 1.0 layout. Many are a weak driver (a register's ``QN``, a small gate) with a repair buffer beside it that carries the signal on, and the patch's gates lie 10 to 95 um away. Wired straight to those gates, such a net broke the 160 ps transition limit at its own sinks, and routing it anew made it slower (Run 18). So a tapped net keeps its 1.0 wiring, and where a new pin lies more than 10 um from that wiring, a BUFx4 isolation buffer (``eco2_iso_*``) beside the nearest point of the wiring takes all of the net's new loads. The tapped net then gains only the buffer's input and a branch of a few um, routed with its wiring held (Run 20). The buffer's own net is new, and the repair may buffer it further.

New nets are routed with three times the usual spacing from every other wire, on M2 and M3, below the clock wiring. The macros block M1 to M4, and the walker's node memory stands 167 um tall across the block, so a new net whose pins' box meets a macro may use M2 to M7, still kept apart: the quadrant 1 drop signal, 85 um from the patch, came out at 224 um on the low layers, round the node memory.

The repair of the patch's nets holds every path of the patch to the worst hold slack of the 1.0 layout (8.7 ps at FF, as the apply step reads it), not just to zero, so that the chip's flat timing, in which a block's hold reads a few ps worse than alone, finds nothing worse in 1.1 than in 1.0.

Revision B's own bounds still hold between the two release 1.1 layouts: link 3's pins on the south edge with the 590 ps and 555 ps budgets in its constraints, at most 3% of the base's placed cells added, moved or resized and none removed, and clock arrivals within 1 ps of the base's. Sign-off's frozen check of revision B now starts from revision B's own 1.0 layout, so ``make eco-checks`` judges these bounds. Each check is described in the checks page (Umangite-MRE checks).

1 GHz grade
-----------

The 1 GHz grade, ``mre_1g``, is release 1.1's RTL laid out anew for a 1,000 ps core clock at SS (0.63 V, 100 C). It has ``mre``'s outline (150.66 x 209.25 um) and every pin of ``mre`` at the same layer, edge and place, so it drops into the base revision's slot on the chip. Its revision B has a section of its own below. The targets of the Targets table hold at the grade's period, with the same 35 ps setup and 8 ps hold uncertainty and 5% OCV. The port budgets stay in picoseconds, since the time outside the block does not shrink with its clock, so each leaves 111 ps less inside: 1,000 - 500 - 35 = 465 ps on the request bus.

What the grade keeps and changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===================================================================================================
Item               In the grade
================== ===================================================================================================
RTL                Release 1.1's, unchanged
Constraints        ``constraints/mre_1g_func.sdc``: ``mre``'s functional constraints with ``clk`` at 1,000 ps and the
                   bounds of the resets and the APB crossing at one core period (1,000 ps). Shift mode is ``mre``'s
                   (``constraints/mre_shift.sdc``), since scan shifts at 100 MHz in both.
Synthesis          From the RTL at 1,000 ps, RVT and LVT, flops and clock gates RVT (``design_1g.json``)
Floorplan          ``mre``'s outline, pins, macro places and grid, from the same scripts (``flow/mre_1g.mk`` includes
                   ``flow/config.mk``)
Scan               Eight chains of 1,097 flops, stitched by location as in ``mre``
Clock tree         ``mre``'s, with each macro clock pin then moved to its planned offset (below)
Electrical limits  ``mre``'s: data transition 160 ps, clock transition 85 ps, fanout 32
================== ===================================================================================================

The macros stay where ``mre`` has them. Run 22 timed release 1.1's layout at 1,000 ps: none of its 32 failing endpoints was on a macro's side, and they were all deep one-cycle logic, which a synthesis at the new period shortens. The grade's own layout confirmed it: its worst macro side has 70.0 ps (Run 25), so no path calls for a macro to move.

Macro clock offsets
~~~~~~~~~~~~~~~~~~~

In ``mre`` the macros' clocks fall where the tree leaves them, 67 ps early to 99 ps late against their registers (Macro clock arrivals). In the grade each macro clock pin has a planned offset from the mean clock arrival at the registers of its root gate, and the clock tree step holds it there. A late macro clock gives time to the paths into the macro and takes it from the paths out of it, so the offset follows from which side is tight.

=================================== ============ ========= ========================================================================
Macro clock pins                    Offset (ps)  Tolerance Reason
=================================== ============ ========= ========================================================================
Node memory                         +40          20        Its address comes from the walker's one-cycle next-pointer loop, which
                                                           had 11.0 ps at 1,000 ps in Run 22, while its read data had 593.7 ps
Queue files, ``wclk`` and ``rclk``  +20          20        The write mask and data come from the copy router through a buffered
                                                           fan-out (quadrant 1: 5.7 ps in Run 22), while the read side had over
                                                           300 ps. Both clocks of a file move together.
Flood bank 0, group 0 bitmap bank   +30          20        They stand at the north end of the resolver's tree. Its level 2 nets
                                                           reach them late, and its trunk can't take their buffers (below). Both
                                                           sides keep over 160 ps there.
Flood banks, group banks, isolation 0            20        Both sides had over 100 ps in Run 22 and the read data goes to deep
file                                                       resolver logic, so none is favoured
=================================== ============ ========= ========================================================================

The plan is ``flow/macro_offsets_1g.tsv``, which the flow and the check both read. After ``mre``'s clock tree steps (``flow/post_cts.tcl``), ``flow/macro_offsets.tcl`` estimates the arrivals from the placement. While a pin is more than half its tolerance late, its macro buffer, or the first repeater in front of it, moves up one tree level, and while a pin is more than half its tolerance early, a BUFx2 delay buffer goes in ahead of its buffer. Timing is then repaired again. A buffer never moves onto the trunk that a root gate's first buffer drives. In Run 24 it did, for three of the resolver's macros, and the wire to their repeaters slowed that trunk to 89.8 ps at SS and a delay buffer's input to 101.2 ps, over the 85 ps clock transition limit. With the rule, flood bank 0 and group 0's bitmap bank stay on level 2 nets, about 35 ps late, and their plan says so. In Run 25 the step moved five buffers up and added 24 delay buffers, and the worst clock transition is 78.9 ps at SS. The macro clock slack report (``make grade-checks``) holds every pin to its plan on the routed layout, and reports setup on both sides at SS and hold on both sides at FF:

============================== ============ ============ ============ ============ =========== ==============================
Clock pin                      Offset, SS   Setup into   Setup out of Hold into,   Hold out    Hangs on
                               (ps)         (ps)         (ps)         FF (ps)      of, FF (ps)
============================== ============ ============ ============ ============ =========== ==============================
Quadrant 0 queue file ``rclk`` +27.9        658.6        374.4        21.9         211.0       level 3 net, 1 delay
Quadrant 0 queue file ``wclk`` +27.4        70.0                      23.1                     level 3 net, 1 delay
Quadrant 1 queue file ``rclk`` +7.3         596.1        389.2        22.3         201.2       level 2 net, repeater
Quadrant 1 queue file ``wclk`` +7.7         152.9                     28.8                     level 2 net, repeater
Quadrant 2 queue file ``rclk`` +24.1        592.6        338.9        37.2         208.0       level 2 net, 4 delay
Quadrant 2 queue file ``wclk`` +24.6        146.0                     27.4                     level 2 net, 4 delay
Quadrant 3 queue file ``rclk`` +21.7        618.1        349.2        20.0         211.5       level 2 net, 1 delay, repeater
Quadrant 3 queue file ``wclk`` +23.3        233.5                     31.0                     level 2 net, 1 delay, repeater
Flood bank 0                   +34.7        236.9        206.8        33.8         241.1       leaf net, repeater
Flood bank 1                   -2.6         287.8        261.0        33.9         211.6       leaf net
Flood bank 2                   +9.1         375.7        144.1        21.0         213.6       leaf net, 1 delay
Flood bank 3                   +8.9         305.4        122.5        24.4         227.9       trunk, 1 delay, repeater
Group 0 bitmap bank            +39.0        213.6        165.4        32.6         239.9       leaf net, repeater
Group 0 record bank            +1.5         284.8        222.5        40.2         212.2       leaf net
Group 1 bitmap bank            +3.5         336.7        182.3        28.3         213.4       trunk, 1 delay, repeater
Group 1 record bank            +10.6        399.8        187.1        18.9         217.2       trunk, 3 delay
Isolation file ``rclk``        +9.9         408.4        331.7        26.5         201.0       trunk, 3 delay
Isolation file ``wclk``        +9.5         402.7                     18.4                     trunk, 3 delay
Node memory                    +36.5        99.4         605.7        29.7         191.4       level 3 net, repeater
============================== ============ ============ ============ ============ =========== ==============================

The figures are from Run 25's final DEF with its slow and fast SPEF. "Hangs on" names the net whose driver the macro buffer hangs from, past its delay buffers and repeater: the trunk below the root gate, a level 2 or 3 net of the tree, or a leaf net. Four of the resolver's macros are on the trunk as ``mre``'s rule put them, since their nearest leaves hang right under it. The tightest sides are quadrant 0's queue write (70.0 ps) and the node memory's inputs (99.4 ps), against a worst setup slack of the whole block of +77.3 ps at SS. The macros' spread at SS is 46.3 ps in Run 25's clock report, against 165.4 ps in ``mre`` (Run 15).

Threshold voltage
~~~~~~~~~~~~~~~~~

The grade uses RVT and LVT as ``mre`` does, with every flop, latch and clock gate RVT. SLVT was not needed: the layout met setup at SS without it in both Run 23 and Run 24, so no path was given SLVT and the grade has 0 SLVT cells. Of the 45,866 placed cells, 6,617 are LVT (14.4%), against 7.9% in the base revision's release 1.1 layout. Idle power is 8.52% of full load at 1 GHz (``make grade-checks``, SS libraries with every Vt's leakage, Run 24), against 15%.

Power grid
~~~~~~~~~~

The grid is ``mre``'s. The grade's limits scale the macro powers for the IR analysis by 1,000/900 (3.34 mW for the node memory, 1.67 mW for each 256-word macro, 1.12 mW for each register file). With the same feed points, sign-off reads 2.81% (19.7 mV) on VDD and 2.14% on VSS (Run 25) on VDD, against 3%, so the grid is unchanged.

Figures
~~~~~~~

The figures are from Run 25's sign-off and own checks, beside those of the base revision's release 1.1 at 1,111 ps (Run 21).

==================================== ================= ========================== ==========================
Figure                               Limit             ``mre_1g``, 1,000 ps       ``mre`` 1.1, 1,111 ps
==================================== ================= ========================== ==========================
Setup slack, SS                      >= 0              +77.3 ps                   +87.2 ps
Hold slack, FF                       >= 0              +7.9 ps                    +8.8 ps
Placed cells                         report            45,866                     46,367
Cell and macro area, utilization     report            16,682.8 um2, 56.1%        16,725 um2, 56.3%
Wire length                          report            374,074 um                 380,159 um
Power, workload full load            report            86.2 mW                    77.8 mW
Static IR drop, VDD                  <= 3%             2.81%                      2.53%
Clock skew (sign-off)                report            32.4 ps                    44.8 ps
Worst data transition, SS            <= 160 ps         142.1 ps                   142.7 ps
Worst clock transition, SS           <= 85 ps          78.9 ps                    63.6 ps (Run 15)
Idle power against full load         <= 15%            8.49%                      9.12%
SLVT and LVT shares                  SLVT <= 35%       0% and 14.4%               0% and 7.9%
==================================== ================= ========================== ==========================

The macro powers of the grade's IR analysis are the scaled ones above, and ``mre``'s are those of 900 MHz. The clock transition of ``mre`` is from its clock report on Run 15, whose tree the ECO left as it was.

Revision B of the 1 GHz grade
-----------------------------

``mre_1g-revb`` is revision B's top-level I/O ECO applied to the grade's signed-off release 1.2 layout, under the rules of ``mre-revb``. Link 3 (``eg3_valid``, ``eg3_data``, ``eg3_credit``) moves to the south edge with 555 ps budgets, and the request inputs get 590 ps. Every pin ends at the layer, edge and box that it has in ``mre-revb``'s release 1.1 DEF, so one revision B slot on the chip takes either grade. The clock tree is frozen: no clock buffer or clock gate is added, removed, resized or moved, and the clock wiring stays as it is. At most 3% of the grade's placed cells may be added, moved or resized, none may be removed, the latency stays at 9 cycles, and the ECO netlist must be equivalent to the unchanged RTL.

================== ====================================================================================================
Item               In ``mre_1g-revb``
================== ====================================================================================================
Start              The grade's release 1.2 final DEF (SHA-256 ``d57fe383...``), rebuilt byte for byte by the grade's
                   flow
Constraints        ``eco/constraints/mre_1g_revb_func.sdc``: the grade's functional constraints with revision B's
                   budgets on the request bus (590 ps) and on link 3 (555 ps), and the grade's 1,000 ps bounds. Shift
                   mode is ``mre``'s.
Flow settings      ``flow/mre_1g_revb.mk``, which includes the grade's. The released levels read ``flow/config.mk``
                   and ``flow/mre_1g.mk``, which the ECO leaves alone.
Scripts            ``eco/revb_*.tcl``, one set for both revisions B, with the level's start, settings and constraints
                   as inputs (``mk/eco.mk``)
================== ====================================================================================================

Timing before the ECO
~~~~~~~~~~~~~~~~~~~~~

The plan took its estimates from ``mre-revb``'s figures at 1,111 ps (Budgets): about +3 ps on the request bus and -21 ps on link 3's credits at 1,000 ps. Both were treated as failing until the grade was measured. In Run 27, OpenROAD's timer (``scripts/budgets.tcl``) timed the grade's release 1.2 layout with revision B's constraints before any change, and then the ECO's final layout, each on its final DEF and SPEF.

===================================== ================= ================= =================
Paths, worst slack                    Grade, link 3     ECO, link 3       ECO, link 3
                                      east, SS          south, SS         south, FF
===================================== ================= ================= =================
Request inputs, setup                 +70.2 ps          +70.2 ps          +225.4 ps
Request inputs, hold                  +45.8 ps          +45.8 ps          +17.1 ps
Link 3 credits, setup                 +9.7 ps           +15.9 ps          +223.5 ps
Link 3 credits, hold                  +95.1 ps          +95.0 ps          +29.3 ps
Link 3 outputs, setup                 +152.1 ps         +154.1 ps         +282.9 ps
===================================== ================= ================= =================

The grade's layout does better than ``mre-revb``'s scaled figures. Its request path is the input buffer, two hold buffers, an AO21 and a NAND2, and a hold buffer into ``u_req_in.ready_q``. Its worst credit path runs from ``eg3_credit[8]`` through two hold buffers (BUFx4), the input buffer and two OR5 gates into the enable of ``clockgate$_207``, whose clock arrives 125.9 ps before the reference register's (both with OCV). On the south edge the credit pin lies closer to its buffers, and the path gains 6.2 ps at the pin and the first hold buffer. Sign-off extracts the layout itself and reads the credit path at +24.0 ps, which is the block's worst setup slack (Figures).

Closure levers
~~~~~~~~~~~~~~

The ECO's stages are: move the pins, route their nets, size the named path cells, route the nets of any pin swaps, repair with data buffers, route the repair's nets, and finish. Every stage routes with the clock nets held as special nets and splices the new wiring back, as in ``mre-revb``.

The sizing stage (``eco/revb_size.tcl``) reads a list of named cells (``eco/mre_1g_revb_size.tsv``). A ``size`` line gives a cell another threshold voltage or drive in the same footprint, with every pin in the same place, so the cell counts as resized and keeps its wiring. A ``swap`` line exchanges two inputs of a cell whose outputs have the same truth table either way, so that a late signal can enter the faster pin. The stage refuses a clock cell, another footprint and inputs that are not equivalent, and it fails if a slack at SS or FF, hold at FF among them, ends below zero. SLVT may be enabled in ``flow/mre_1g_revb.mk`` only, up to 35% of cells with its leakage counted in idle power.

No path needed a lever, so the list is empty and the stage passes the design on unchanged. The buffer repair found nothing to mend either. In a trial on Run 27's routed design, LVT for the credit path's two hold buffers and its input buffer raised the flow's worst setup slack at SS from +7.9 to +19.0 ps with hold at FF unchanged at +10.0 ps. Swapping inputs A and E of the last OR5 made the credit path slower (-1.8 ps), and the stage refused it, as it refused a BUFx4 in place of a BUFx2.

Figures
~~~~~~~

The ECO changed no cell: 0 of the grade's 45,866 placed cells were added, moved, resized or removed, and the 57 nets of link 3 were the only ones routed again. Every clock net keeps its wiring, and the largest clock arrival change is 0.155 ps at SS. The figures below are from Run 27's layout, the slacks from sign-off.

==================================== ================= ==========================
Figure                               Limit             ``mre_1g-revb``, 1,000 ps
==================================== ================= ==========================
Setup slack, SS (link 3's credits)   >= 0              +24.0 ps
Hold slack, FF                       >= 0              +7.0 ps
Cells added, moved, resized          <= 3%             0 of 45,866
Clock arrival change, SS             <= 1 ps           0.155 ps
Idle power against full load         <= 15%            8.49%
SLVT share                           <= 35%            0%
==================================== ================= ==========================

The worst hold path at FF runs from ``scan_in[3]`` into ``u_lag.designated[398]`` in functional mode, where the port's zero minimum delay counts from the reference register that the constraints pick near the mean clock arrival. The ECO's clock changes of a few tenths of a picosecond can change that pick, and the path reads 0.9 ps less than in the grade.

The flow's own timer reads the credit path's clock-gating check about 21 ps more pessimistically than sign-off does (+2.7 ps in the ECO's final timing report against +15.9 ps from OpenROAD's timer on the same SPEF and +24.0 ps in sign-off), so the flow's figures are not the ones released.


Compact derivative
------------------

``mre_compact`` is ``mre`` laid out anew for a cost-reduced derivative of the chip, whose slot gives the engine 80% of ``mre``'s area: a die of at most 25,221 um2 against 31,526 um2. It is the present RTL's synthesis at 1,111 ps, the netlist that ``mre``'s sign-off reads (``build/mre/synth/mre.v``), with ``mre``'s modes, clocks, port budgets, macros, scan and targets. Its pins keep ``mre``'s edges, groups, bus order and layers. Only the outline, the floorplan inside it, the pin positions along the edges and the power grid change. The flow is ``mre``'s, with the level's settings in ``flow/mre_compact.mk`` and its own floorplan, pin and grid scripts (``flow/compact_floorplan.tcl``, ``flow/compact_pins.tcl``, ``flow/compact_pdn.tcl``). Releases 1.0 to 1.3 do not read them.

Outline
~~~~~~~

The slot fixes the area, so the derivative can't keep ``mre``'s 52% starting utilization, which would need (5,875.5 + 9,660.3) / 0.52 = 29,877 um2 of core, more than the whole die. The core is instead the largest that the die allows with ``mre``'s margins of 2.16 um. Its aspect follows from the columns below: the node memory, 166.6 um tall with 2 um halos, needs 170.6 um of core height, and the columns need about 135 um of width, since every band in front of macro pins must be at least 18 um wide (14 um of rows, the shortest that gets taps, and two halos). At ``mre``'s aspect of 1.4 the core would be 130.1 um wide, and the bands 5 um narrower than they must be. At 1.25 it would be 137.7 x 173.1 um, which leaves the node strip 2.5 um. So the core stands at about 1.3. ``flow/outline.py`` writes it for the level from ``--core 135.0 176.58``.

================================== ==========================================================================
Quantity                           Value
================================== ==========================================================================
Standard cells, scan flops counted 5,893.5 um2 (8,780 flops, the present synthesis)
Macros                             9,660.3 um2 (14)
Core width                         250 x 0.54 = 135.00 um
Core height                        654 rows, 176.58 um, the most whose die stays within 25,221 um2
Core                               135.00 x 176.58 um = 23,838 um2, height over width 1.308
Die                                core and 2.16 um on each side, 139.32 x 180.90 um = 25,203 um2
Starting utilization               (5,893.5 + 9,660.3) / 23,838 = 65.3%
================================== ==========================================================================

The level's floorplan check holds it to its own figures: a starting utilization of 65% +- 2 (65.7% at the floorplan, where the taps and the root gates are counted), an aspect of 1.3 +- 0.01 and a die of at most 25,221 um2 (``make compact-check-floorplan``). With ``mre``'s figures the same check fails, as its tests show.

Macros
~~~~~~

Four 42 um banks make 168 um, and 176 um with their halos, so neither of ``mre``'s four-bank columns fits the core's 176.58 um with a channel left. The columns therefore hold three banks each and face each other across the resolver, as in ``mre``. Flood banks 0 to 2 stand against the west edge, mirrored so that their pins face east, with the request channel between banks 1 and 2 and the policer band under bank 2. The east column holds the two group bitmaps, the isolation file and flood bank 3, all facing west. The isolation file stands level with the mouth of the request channel. The group records are narrower than the bitmaps and face east into the walker band, record 0 at its north end and record 1 at its south end, so that the band is whole across the middle, where the root clock gates stand at the die centre. The node strip and the queue files follow as in ``mre``. The table is read from Run 31's final DEF, with DEF orientation ``FN`` for the flow's ``MY``.

========================================== ====================== ====== =========== ====== ====== ====== =========
Instance                                   Macro                  Orient x from (um) y from x to   y to   Pins face
========================================== ====================== ====== =========== ====== ====== ====== =========
``u_resolver.g_flood[0].u_bank.u_macro``   ``fakeram_256x64``     FN     2.16        136.08 18.88  178.08 east
``u_resolver.g_flood[1].u_bank.u_macro``   ``fakeram_256x64``     FN     2.16        90.72  18.88  132.72 east
``u_resolver.g_flood[2].u_bank.u_macro``   ``fakeram_256x64``     FN     2.16        23.76  18.88  65.76  east
``u_resolver.g_group[0].u_bitmap.u_macro`` ``fakeram_256x64``     N      40.39       136.08 57.11  178.08 west
``u_resolver.g_group[1].u_bitmap.u_macro`` ``fakeram_256x64``     N      40.39       90.72  57.11  132.72 west
``u_resolver.u_isolation.u_macro``         ``fakeregfile_64x64``  N      40.39       58.32  48.75  86.32  west
``u_resolver.g_flood[3].u_bank.u_macro``   ``fakeram_256x64``     N      40.39       10.80  57.11  52.80  west
``u_resolver.g_group[0].u_record.u_macro`` ``fakeram7_256x32``    FN     61.07       136.08 69.43  178.08 east
``u_resolver.g_group[1].u_record.u_macro`` ``fakeram7_256x32``    FN     61.07       2.16   69.43  44.16  east
``u_walker.u_nodes.u_macro``               ``fakeram7_2048x39``   N      87.97       8.64   108.30 175.24 west
``g_quad[0].u_quadrant.u_queues.u_macro``  ``fakeregfile_128x64`` FN     112.27      140.40 120.63 174.00 east
``g_quad[1].u_quadrant.u_queues.u_macro``  ``fakeregfile_128x64`` FN     112.27      97.20  120.63 130.80 east
``g_quad[2].u_quadrant.u_queues.u_macro``  ``fakeregfile_128x64`` FN     112.27      51.84  120.63 85.44  east
``g_quad[3].u_quadrant.u_queues.u_macro``  ``fakeregfile_128x64`` FN     112.27      8.64   120.63 42.24  east
========================================== ====================== ====== =========== ====== ====== ====== =========

Every macro keeps ``mre``'s halo of 2 um. Two macros that abut, in a column or back to back, stand 4 um or more apart, so that each keeps its own halo and the gap between them is a routing channel with no rows. A macro against the core's edge lets its halo lie outside the core. Where a macro's pins face logic, the band in front of them is at least 18 um wide. A macro whose pins would have to reach M4 tracks moves up by up to seven rows (Run 04), so a macro against the core's top starts 1.89 um lower, and the gaps in the DEF are up to that much wider than planned.

Bands and channels
~~~~~~~~~~~~~~~~~~

The widths are the level's settings in ``flow/mre_compact.mk``, halos included. The areas are the standard cells of each unit whose centre lies in the band, as ``scripts/unit_areas.py`` attributes them on Run 31's final DEF (by name, or else by connection, as in the unit pictures), in um2.

================================= ==================== ======================================================================
Band                              Width or height (um) Units, cell area (um2)
================================= ==================== ======================================================================
Request channel, west column      26 (24.96 in the DEF request input 137, LAG tables 107
                                  between banks 2, 1)
Policer band, under flood bank 2  18 (21.76 to bank 2) storm, APB and top 146, request input 71
Resolver band                     21.5 (17.51 of rows) LAG tables 959, resolver 355, tables 228, storm, APB and top 166,
                                                       request input 97, walker 72, clock tree and other 108
East column, between its macros   routing, 4           resolver 128, walker 50, quadrant 3 42 (under flood bank 3)
Walker band, beside the records   18.5 (14.54 of rows) release 1,026, walker 668, expander 186, quadrant 3 148, resolver 123,
                                                       clock tree and other 152
Node strip                        routing, 4 to queues quadrant 3 58, release 21 (under and over the node memory)
Quadrant band                     16.51 (14.51 of rows copy router 578, each quadrant about 317, expander 92, clock tree and
                                  east of the queues)  other 96
================================= ==================== ======================================================================

In all, 7,002 um2 of cells lie in about 11,000 um2 of rows, 65% of the core outside the macros and halos, against about 42% in ``mre``. The resolver band is the densest. It carries the flood and bitmap banks' data from both columns, the LAG tables and the table engine, and it is where global routing is tightest (117% of what detailed routing can fill, at (29.6, 115.1) um, in Run 31).

Pin sides
~~~~~~~~~

The pins keep ``mre``'s edges, layers, groups and bus order, and ``make compact-pins`` (``scripts/pin_list.py --same-order``) fails on any change of edge, layer or order against the base revision's release 1.1 DEF. The west stretches follow the west column's channels. The east stretches are ``mre``'s plan scaled to the core's height, and the north ones sit over their bands. Spans are between the first and last pin centres, from Run 31's final DEF, in um.

====================================== ============================================================
Ports                                  Edge and span
====================================== ============================================================
``req_*`` (98)                         west, y 68.75 to 88.57, at the request channel
``pol_*`` (67)                         west, y 3.28 to 19.02, at the policer band
``eg0_*`` (57)                         east, y 141.08 to 161.72
``eg1_*`` (57)                         east, y 99.04 to 119.68
``eg2_*`` (57)                         east, y 54.49 to 75.13
``eg3_*`` (57)                         east, y 4.86 to 25.50
``clk``, ``rst_n``                     north, x 69.66 (the middle) and 71.68
``apb_clk``, ``apb_rst_n``, ``apb_p*`` north, x 19.64 to 39.56, over the resolver band
``rel_*`` (33)                         north, x 73.88 to 89.44, over the walker band
``scan_in[k]``, ``scan_out[k]``        south, one pair in each eighth of the width, x 10.09 to 129.23
``scan_en``                            south, x 69.66
====================================== ============================================================

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block draws the same power in 80% of the area, so its average current density is 1.25 times ``mre``'s, and among the standard cells, whose free area falls from about 16,700 to 10,600 um2, about 1.58 times. Release 1.1 reads 2.53% of static drop on VDD, so ``mre``'s grid would give about 3.2% on average and about 4% among the cells. The drop along the rails between two straps goes with the current density times the square of the strap pitch, so M5 and M6 among the cells close to 4.32 um, 0.8 of ``mre``'s 5.4 um (1.58 x 0.8 x 0.8 = 1.01). M8 closes to 7.2 um, the least that its 1.6 um pairs allow, and M9 to 10.8 um, half of ``mre``'s. Over the macros the straps stay as in ``mre``, since a macro's power per area does not change, and M5 to M7 gain no strap there, because they carry the only signals across the macros. M7 keeps ``mre``'s 10.8 um pitch for the same reason.

===== ========== ========== ================= ===========================================
Layer ``mre``    Derivative Over the macros   Reason
===== ========== ========== ================= ===========================================
M5    5.4 um     4.32 um    macro grids, 5.4  rail drop, current density x pitch squared
M6    5.4 um     4.32 um    macro grids, 5.4  as M5
M7    10.8 um    10.8 um    the same straps   signals cross the macros on M5 to M7
M8    10.8 um    7.2 um     the same straps   current into the M7 straps
M9    21.6 um    10.8 um    the same straps   spreading from fewer pads
===== ========== ========== ================= ===========================================

The group records are 8.36 um wide, less than the M7 pitch, and their default macro grid meets the core grid only through M7. At ``mre``'s M7 offset no VDD strap crossed them, and in Run 30 record 1 read 11.97% of static drop on VDD and record 0 8.4%, with every other point within 2.8%. The derivative's M7 straps start 5.34 um further east (offset 7.34 um), which puts a VDD and a VSS strap over both records and changes no strap count. The register files keep their own grid.

The feed points take ``mre``'s assumed bump array, 16 um pads at a 43.2 um pitch with VDD and VSS in a checkerboard, cut to the smaller die: three columns on every fourth pair of M9 straps, the middle one 3.1 um east of the die's centre, and four rows from 25.2 um. That is 12 pads against ``mre``'s 20, six for each rail, each met at three points across its width (``signoff/mre_compact.toml``).

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the port registers, which sign-off's SDC procedure ``at_mean_arrival`` finds by picking the register nearest it when the constraints are read. The flow's final timing reports read the constraints before the parasitics, and the procedure then picked its register on unloaded clock nets. On ``mre_1g-revb`` that register's clock came 13.2 ps late on the real wiring, which is the whole difference between the flow's timer and OpenROAD's on the same SPEF (Run 29). The derivative's final reports read the parasitics first (``MRE_SPEF_FIRST`` in ``flow/mre_compact.mk``), as sign-off does. The stages before the final one read the constraints on the parasitics of their own stage.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The first floorplan was kept. It routed with no violation and met timing, so no second floorplan and no ECO on the routed database were needed, and the macro clock pins needed no planned offsets (their smallest slack at SS is +79.0 ps of setup and +95.6 ps of hold). The figures are from Run 32's sign-off and own checks, on the final DEF ``59ccf904...``.

==================================== ================= =======================================
Figure                               Limit             ``mre_compact``, 1,111 ps
==================================== ================= =======================================
Die                                  <= 25,221 um2     25,203 um2
Setup slack, SS                      >= 0              +64.1 ps
Hold slack, FF                       >= 0              +10.4 ps
Static IR drop, VDD and VSS          <= 3%             2.73% and 1.98%
Idle power against full load         <= 15%            9.15%
SLVT share                           <= 35%            0%
Clock transition, SS                 <= 85 ps          69.5 ps
Placed instances                     about 48,000      49,684
==================================== ================= =======================================

Spare cells of the derivative
-----------------------------

From release 1.5 the derivative's layout carries spare cells, so that a functional change found after the base layers are taped out can be made in metal alone. The spares are placed by the base's own cell density, with no knowledge of any change. The first such change, the credit-overflow flags of ``mre_compact-metal``, is described under Metal-only revision below.

Clusters
~~~~~~~~

A cluster holds fourteen cells of the regular flavour at drive 1 or 2 and a tie cell. The masters are the kinds that control logic needs most: a pair of each two-input gate, the two complex gates that make a two-level AND-OR or OR-AND of four inputs, a three-input gate, an XOR for counters and compares, inverters, a buffer for long wires and two scan flops.

====================== ===== =============================================================
Master                 Cells Use
====================== ===== =============================================================
``SDFHx1``             2     registers, on the ungated core clock and in the scan chains
``INVx1``              2     inversions, repeaters
``BUFx2``              1     long wires
``NAND2x1``            2     two-input logic
``NOR2x1``             2     two-input logic
``AOI22x1``            2     AND-OR of four inputs, or a NOR2 with its inputs doubled
``OAI22x1``            1     OR-AND of four inputs, or a NAND2 with its inputs doubled
``NAND3x1``/``NOR3x1`` 1     alternately, from one cluster to the next
``XOR2x2``             1     parity, compares
``TIELOx1``            1     holds every gate input and flop data pin of the cluster low
====================== ===== =============================================================

A cluster takes 7.56 um of row in three stacked rows of about 2.7 um, the flops with the small gates in the first two and the buffer with the wider gates in the third. Gate outputs are left open and the gates are do-not-touch, so that repair leaves them alone. The flops are not do-not-touch, because the tree builder stops on such a flop. Their clock pins are on the ungated core clock ``clk``, so the tree is built and balanced with them as leaf sinks, and their scan pins join the eight chains like any other flop, with the data input tied low. A change that uses a spare flop therefore adds no clock sink and no chain element.

Placement
~~~~~~~~~

Spares are made after the first global placement, ahead of the chains, by ``flow/spares.tcl`` (the placement hook of the level is ``flow/compact_place.tcl``). The stage writes the rows and the placed cells, and ``flow/spare_sites.py`` picks the cluster centres on the rows: a sample point every 1.08 um of every fourth row, weighted by the cell density of the 6.5 um window around it, 76 centres by a weighted k-means, then one more centre at the worst-served point until no point is more than 11 um from a centre, then more in any quadrant stretch of the quadrant band that holds fewer than five. The stage then puts each cluster's cells on the free sites nearest its centre, found by query of the rows, the taps and the placement blockages (macro halos included), and fixes them in place. The placement after it works round them.

The derivative has 83 clusters, 1,245 cells (2.65% of the 46,965 placed cells, taps and fill left out, in Run 34) and 169.4 um2, 2.35% of the standard-cell area and 0.7 points of utilization. ``scripts/spare_report.py`` reads them off the final DEF (``make compact-spares``). Every row point lies within 11.6 um of a cluster centre and 99% of them within 9.3 um, the worst at the west end of a row under flood bank 2. The report fails on fewer than 80 clusters, a reach over 12 um, fewer than five clusters in a quadrant stretch, or a cluster that is not whole and tied.

========================= ======== ===== ================================================
Band                      Clusters Cells Holds
========================= ======== ===== ================================================
Quadrant 0 stretch        6        84    quadrant 0's counters, pointers and round robin
Quadrant 1 stretch        5        70    quadrant 1
Quadrant 2 stretch        5        70    quadrant 2
Quadrant 3 stretch        7        98    quadrant 3
Node strip                4        56    quadrant 3 and release cells at its ends
Walker band               24       336   release, walker, expander
East column               4        56    under and between the group banks
Resolver band             22       308   LAG tables, resolver, table engine, APB, storm
West column               6        84    request input and policer band
========================= ======== ===== ================================================

The quadrant stretches are split at the middle of the gaps between the queue files (y 135.6, 91.32 and 47.04 um). The band limits are those of the spare report's ``--band`` settings in ``mk/compact.mk``. Each cluster counted in a band adds two flops, two inverters, a buffer, two of each two-input gate, two AOI22, an OAI22, a three-input gate and an XOR.

The spare flops clock continuously, so they add to idle power: 166 flops against about 8,780 in the design, about 0.3 mW at SS, and the idle figure rises by about 0.4 points. The spare gates are held static by their ties and draw leakage only.

Routing of the base
~~~~~~~~~~~~~~~~~~~

Release 1.4 reached detailed routing with one global-route edge one track over, on M5 in the resolver band (Run 31), and the detailed router cleared it. The congestion map and the global router's reports put that edge, and the ones that came and went while the spares were added, in the resolver band within a few um of a bank's pin face: the flood and bitmap banks face each other across the band with about 140 pins each on M4, their escapes and the band's own vertical wires meet there, and the gcells in front of the pins that also hold an M5 strap pair have 22 tracks against 30 elsewhere. Two things fix it. A soft blockage 2.16 um wide along each pin face of the band, with a density cap of 40% (``MRE_PIN_FACE_SCREENS`` in ``flow/mre_compact.mk``), keeps the cells in front of the pins sparse. And since the repairs after the global route are routed incrementally, which left three edges one track over where the first route had one, the stage's hook routes the repaired netlist once more in full (``flow/compact_grt.tcl``). The base then reaches detailed routing with no edge over capacity. A wider density screen over the band's middle was tried first and only moved the tightest spot to the mouth of the request channel, and the kit's delay cells for hold repair made the congestion worse, so neither was kept.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

``mre_compact-metal`` adds the credit-overflow flags (Umangite-MRE interface, STATUS) to the signed-off base without moving, adding, removing or resizing a cell. The change is a patch in ``eco/credit_overflow.patch`` to a copy of the RTL, the model, the testbench and the interface page. ``mk/metal.mk`` applies it, synthesizes the patched RTL as ``mre``'s synthesis does, and finds with ``eco/find_patch.py`` what the base's netlist lacks: four new event registers, four flags and the read data of ``STATUS`` bits 10:7, 57 cells of the synthesis over 140 base nets. The patched synthesis numbers its inferred clock gates in another order, so ``eco/clock_gate_names.py`` first gives each the name of the base's gate that gates the same registers.

The cones are then mapped onto the masters that a cluster holds (``tools/spare_map.tcl``), timed by the arrival of each input on the base at SS (``eco/metal_arrivals.tcl``), so that the late STATUS write decode lands near the flags' data pins. ``eco/spare_map.py`` puts each new register on the free spare flop nearest the base cells of its data cone, so the event registers stand beside the counters that they watch, and each gate on the nearest free spare of its master. A gate may use a spare of another kind wired to do its work (a NOR2 on an AOI22 or a NOR3, a NAND2 on an OAI22 or a NAND3, an inverter on a two-input gate), and a four-input gate with no spare of its kind within 12 um of its aim is split into two-input gates. A base net is tapped where its buffer tree passes the gate, a reader more than 8 um from its tap gets a spare buffer beside the tap, and a run longer than 15 um from a flop or drive-1 gate, or 25 um from a buffer, gets spare buffers along it, the new registers' runs to the table engine first. ``eco/metal_apply.tcl`` rewires the base in a session of its own, ``eco/eco2_route.tcl`` routes the 382 changed nets with every other net held as a special net, clock nets included, and the wiring is spliced into the revision's DEF.

The revision's sign-off freezes the base layers, clock tree, ports, pins, pin order and outline, with M8, V8 and M9 as frozen layers, and proves the netlist against the patched synthesis and the patched RTL. Figures from Run 33, in the working build:

================================== ============================= ==========================================
Figure                             Limit                         ``mre_compact-metal``
================================== ============================= ==========================================
Cells added, removed, moved,       0                             0 of 46,965
resized
Spares used                        none added                    201 of 1,162 (8 flops, 36 buffers), 961 left
Setup slack, SS                    >= 0                          +52.4 ps
Hold slack, SS and FF              >= 0                          +33.2 ps, +11.0 ps
Data transition, SS                <= 160 ps                     191 ps, 56 pins over (open)
Clock pin arrivals against the     within 1 ps                   1.727 ps at SS (454 pins over, open),
base                                                             0.771 ps at FF
Layers changed                     M8, V8, M9 none               M2 to M7 and V1 to V6; M1, V7, M8, V8, M9
                                                                 unchanged
================================== ============================= ==========================================

Two limits are not met in metal alone, and the revision goes out as not signed off (signoff/pending). The transition misses are on base flops' outputs in the quadrant band, whose nearest free spares and buffers lie beyond reach, and on the STATUS decode net, which gains four loads. The flops give only QN, so each port's term takes an OAI22 or a NOR2 of the two counter outputs, not an AOI22 as planned, and a quadrant stretch holds only five to seven OAI22 for its eight pairs of terms. The clock arrival misses are at the quadrant clocks' leaves in the quadrant band, where the change's new wires run beside leaf wires: the clock wiring is unchanged and held, and the coupling of the new neighbours moves the leaves' arrival by up to 1.7 ps at SS. Wider spacing of the new wires (five times the rule) cut the pins over 1 ps to 104 but left the largest change at 1.75 ps and cost 22 ps of setup, so it was not kept. A base-layer change would close both: two more clusters in each quadrant stretch, or clusters with a second buffer and a second OAI22, for the transitions, and the change's term gates sitting in the clusters next to the counters, off the leaf wiring, for the arrivals.

Base-layer revision
~~~~~~~~~~~~~~~~~~~

``mre_compact-eco`` (release 1.6) carries the same change as the metal-only revision, the credit-overflow flags of ``STATUS`` bits 10:7, and is allowed to add cells in the base layers. It starts from the signed-off base's final database, not from the metal-only revision, and reuses that revision's patched synthesis, patch and mapped cone. ``mk/revision.mk`` holds its stages.

Metal alone fell short in Run 33 for want of cells in the right place. The port terms need an OAI22 or a NOR2 each, since the scan flops give only QN, and a quadrant stretch holds only five to seven OAI22 for its eight pairs of terms, so most terms were split into two-input gates on spares up to 12 um from the counters. The counters' QN outputs, drive 1, then carried those far branches, and the stretches ran out of buffers to put at their taps. That left 56 pins over the 160 ps transition limit. Every base net that gained a load was also routed anew, which is one of the causes of the clock-arrival shift (see The clock arrivals below).

What may change:

* A gate of the mapped cone goes on a free spare of its master, or of a substitute, as in the metal-only revision, where one stands within reach. A term gate that reads base nets must stand within 4 um of their taps.
* Where no spare serves, the gate is a new cell of the same master in the regular flavour. A term gate then goes at the centre of the smallest circle round the taps that it reads, so that it stands beside its counters.
* A base net whose new load lies more than 10 um from its tap gets a new buffer (``BUFx2``, drive 2 to 4 allowed) beside the tap, and a base net with three or more new loads gets one for all of them. The ``STATUS`` decode net is such a net, with four new loads.
* Runs of new nets get buffers every 22 um from a drive-1 gate or flop and every 25 um from a buffer, on free spare buffers within 12 um of their place and otherwise as new cells.
* New cells go on free sites found by query of the rows, taps, blockages, placed cells and clock wiring on M1 and M2, within 6 um of the spot given (12 or 24 um where the rows there are full). Fill and decap under them are removed, and the finish step fills the rest.
* No existing cell is moved or resized. An unused spare gate may be removed only where its band has no free site, never a spare flop, which is a clock sink and a chain element, and each removal is named in ``eco/revision_removed.txt``.
* No spare is half-used. A spare is either wired into the change, with every input on a signal net and its output loaded, or left whole and tied.
* Repair may add only buffers, each for a named net.

Added and removed cells together stay within 0.2% of the base's 46,965 placed cells, 93 cells, and the new-cell report names each with its master, site and reason. The 10 um and 22 um figures follow from the kit's tables at SS: a drive-1 output (``SDFHx1`` QN, ``OAI22x1``, ``NOR2x1``) adds about 14 ps of transition per fF, so 22 um of new wire and a gate input keep a new gate's output near 90 ps, and 10 um is about 2 fF on a counter output that already drives its base loads.

A base-layer revision changes the front-end masks under the new cells (active, gate, diffusion contacts and implants), V0 and M1 with the cells' own shapes, and the metal and via masks of the new and changed wiring. The changed layers are read from a flat layer-by-layer XOR of the revision's GDS against the base's, cells included, since a DEF shows no cell shapes. M8, V8 and M9 carry only the supply grid and must not change.

The clock arrivals
~~~~~~~~~~~~~~~~~~

Every clock pin must arrive within 1 ps of the base at SS and at FF, the bound of releases 1.1, 1.3 and 1.5. The check runs on the route's own extraction after the first route, ahead of any repair, and after each repair round, and once more on the final layout in the own checks.
