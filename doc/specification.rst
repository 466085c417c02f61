Umangite-MRE specification
==========================

Umangite-MRE is the flood and multicast replication engine of one of the chip's two packet pipelines. It accepts one request per cycle from the ingress pipeline, works out which of the 64 ports get a copy, and hands the copies to four credit-based egress links, one per 16-port quadrant. Bridged traffic is replicated from a 64-bit membership bitmap and routed traffic from a group bitmap, a linked replication list, or both. When every copy of a packet has been queued, the engine sends the buffer manager a release with the number of copies. The block is built flat in ASAP7 at 900 MHz with 14 SRAM macros and is signed off as one level, ``mre``.

What is seen at the ports and in the tables is given in the interface page (Umangite-MRE interface). This page describes how the engine is built: units, pipeline, memories, clocks, resets, floorplan and budgets.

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

At ``WALKER_CONTEXTS`` = 8 the first synthesis gave 32,854 cells and placement 40,636 instances with taps (run record "Run 02: first synthesis and the size of the walker"). The plan's estimate of 48,000 placed instances assumed more logic than the units need. ``WALKER_CONTEXTS`` is therefore 12, the top of the accepted range, which gives 33,961 synthesized cells. The planned size is corrected to about 45,000 placed instances with the clock tree and repair buffers, to be confirmed by the routed layout.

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

RTL freeze
----------

The RTL is frozen as of the change that stops the LAG tables and the idle credit stages with the clock (commit bdbfe14). At that point the testbench covered 99.3% of the RTL's lines and 98.9% of its branches and caught 29 of 30 mutants and 18 of 20 in control logic, and the routed layout met setup and hold. Any later change to ``rtl/`` needs a reason from a report, a review or a failing test, and goes through the design review table.

