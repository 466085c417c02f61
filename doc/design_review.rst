Umangite-MRE design review
==========================

The plan was reviewed twice, apart from its writing, by working concrete cases through it. Every case that failed is listed below with its fix and the test or run that covers it. Testbench runs are named by their ``+test`` option, and model tests are those of the Python reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 28 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Handle, rewrite index and class made a 34-bit descriptor, so a flood with rewrite index 0x9A4 left as 0x1A4.
     - high
     - The descriptor holds the handle and the 12-bit rewrite index. The class stays in the resolver.
     - Model tests ``test_full_rewrite_index_in_a_flood`` and ``test_full_rewrite_index_in_a_list`` (0xFFF, 0x9A4), ``+test=random``
   * - R2
     - The next walk was chosen before the returning end bit was known. Two 3-node lists with a third waiting took 8 cycles for 6 nodes.
     - high
     - Two registered candidates, picked by the corrected end bit.
     - ``+test=workload`` (``node_rate``)
   * - R3
     - A slow port kept its credits, its full queue backed up staging, expander and walker, and ``req_ready`` fell.
     - high
     - A copy for a full queue is dropped, counted and left out of the release count.
     - ``+test=credits``, ``+test=workload`` (``request_rate_blocked``, ``node_rate_blocked``)
   * - R4
     - Root gates were closed in reset, so quadrant 0 pointers, ``eg0_valid`` and the table acknowledge toggle kept power-up values.
     - high
     - Gate enable flops are forced to one in reset, and the minimum reset covers one edge per gate level.
     - Four-state reset check (``make xcheck``) on the RTL, synthesized and routed netlists; sign-off's gatesim from three random starts and all ones
   * - R5
     - A core reset alone after an odd number of accesses repeated an access. An APB reset alone let the core sample address and data while they were cleared.
     - high
     - Each side gets the other's reset through a synchronizer. Both toggles are held at zero in either reset and the access ends with PSLVERR.
     - ``+test=reset_apb``
   * - R6
     - A port with no credits left got four back during a core reset, so a counter restarted at 8 overran its partner. A policer update was lost.
     - high
     - ``rst_n`` also resets the egress partners and the policer. Counters restart at 8 and storm masks at zero.
     - ``+test=reset_core``, model test ``test_core_reset_clears_registers_but_not_tables``
   * - R7
     - Floods alternating between two single-quadrant domains ran at one copy per cycle.
     - medium
     - The expander also holds the next bitmap, and its second lane may take a copy from it. ``copy_rate`` counts every cycle.
     - ``+test=workload`` (``copy_rate``, ``copy_rate_random``)
   * - R8
     - Port 5 in a group's bitmap and at the end of its 30-node list. The younger request's bitmap copy came long before the older one's list copy.
     - medium
     - No order is promised between bitmap and list copies.
     - ``+test=order``
   * - R9
     - ``rst_n`` fell just before an edge with valid and ready high, and the transfer completed into a register being cleared.
     - medium
     - Port handshakes are ANDed with the reset synchronizer output, which falls at once.
     - ``+test=reset_phase``
   * - R10
     - The 20.33 um node macro did not fit its 20 um strip. Only M6 crosses a macro east to west.
     - medium
     - A 23 um strip, crossed by the copies on M6.
     - Floorplan check (``scripts/check_floorplan.py``, overlaps, halos, orientations) and sign-off's macros check
   * - R11
     - A 12 um west band left rows too short for taps, so about 480 flops broke the tap rule.
     - medium
     - An 18 um band, and the isolation file moves into the resolver channel.
     - Sign-off's placement check (tap distance) and ``signoff --early`` on the placed design
   * - R12
     - At SS with RVT, correction and LAG pick in one cycle took about 1,100 ps against 1,010 ps.
     - medium
     - The corrected node word is registered and the LAG pick takes the next cycle.
     - Sign-off's slack check at SS on the routed layout, ``+test=workload`` (``first_copy_latency``)
   * - R13
     - The ECO's incremental route could move clock wires, and the frozen clock-tree check would not see the latency change.
     - medium
     - The ECO routes with every clock net held as a special net and splices the wiring back.
     - Clock-arrival comparison before and after the ECO at each corner (``scripts/eco_clocks.py``)
   * - S1
     - A packet that made no copies got no release, and the buffer manager leaked its handle.
     - high
     - Exactly one release per accepted request, count 0 included, once every copy is queued, dropped or masked.
     - ``+test=random`` (count-0 releases, one release per handle), model test ``test_zero_copy_requests_release_count_zero``
   * - S2
     - A table write stole a node read, and a younger walk of the same group overtook the older one.
     - medium
     - A third registered candidate bit lets the older context go first.
     - ``+test=order``
   * - S3
     - Reset assertion reached synchronous-reset flops part way through a cycle and could half write a table row.
     - high
     - Synchronous resets come through two further flops, and the port gates stay closed until they release.
     - ``+test=reset_phase``, ``+test=reset_min``
   * - S4
     - A list that visits one port twice cannot keep request order per group at one node per cycle.
     - medium
     - Order is defined per list node, between requests to the same group.
     - ``+test=order``
   * - S5
     - Release 1.1 adds a sticky drop flag per quadrant to ``STATUS``. A clearing write that lands in the cycle of a drop of that quadrant would, with the clear taking priority, leave the flag clear while ``DROPS`` counts the drop, and software polling ``STATUS`` would miss it.
     - medium
     - The drop wins: the flag is cleared with the write's ones and then ORed with the drops of the same cycle, like bits 2:0. A write to ``DROPS`` leaves the flags alone, and ``rst_n`` clears them.
     - ``+test=apb`` (a drop swept across the cycle of a clearing write and of a write of the other bits), the same sweep in ``+test=status`` with the bound monitor that sees the exact cycle, run by hand; ``+test=reset_core``, ``+test=random``; model test ``test_drop_in_the_cycle_of_its_clear_keeps_the_flag``
   * - G1
     - The 1 GHz grade's plan kept the macro clocks where the tree leaves them. The node memory's inputs, on the one-cycle next-pointer loop, had 122.0 ps at 1,111 ps only because its clock fell 52.2 ps after its subtree's registers, and 11.0 ps at 1,000 ps (Run 22). Quadrant 1's queue write had 5.7 ps the same way.
     - high
     - Every macro clock arrival of the grade is planned with its reason (node memory +40 ps, queue files +20 ps, the resolver's macros 0, each within 20 ps), the clock tree step moves each pin to its plan, and the check holds the routed layout to it on both sides at SS and for hold at FF.
     - The macro clock slack report on the grade (``make grade-checks``, Run 24 and the release run)
   * - G2
     - The grade's limits bounded the die area only, so a 160 x 197 um die (31,520 um2) or a narrower one passed, and neither fits ``mre``'s slot or its pins.
     - high
     - Goals on the die's width and height within 0.01 um of 150.66 and 209.25 um in the grade's limits, and the grade's pins compared with the base revision's release 1.1 DEF as an own check that fails on any change.
     - Sign-off goals ``die_width_um`` and ``die_height_um``; ``make grade-pins``
   * - G3
     - With the bench locked for the grade, its pending list is locked too, and a row ``*`` would let an open item of the released levels be listed, so that their sign-off read OPEN and not FAIL.
     - medium
     - The released levels are held by their release bars, which allow nothing open, and by their DEFs rebuilding byte for byte, in the same run as the grade's release.
     - ``make signoff`` from a clean checkout: ``--release`` of ``mre`` and ``mre-revb``, and the start checksums of the ECO (the release run)
   * - H1
     - The plan for revision B of the 1 GHz grade took its slacks from an early revision B layout. From the released one, at 1,000 ps the request inputs keep about +3 ps and link 3's credits miss by about 21 ps, and the grade's own layout could be worse.
     - high
     - Both paths were treated as failing until the grade's layout was timed with revision B's constraints before any change, at SS and FF, with the worst path of each group read through.
     - ``scripts/budgets.tcl`` on the grade's release 1.2 layout and on the ECO's (Run 27): request inputs +70.2 ps both times, credits +9.7 and +15.9 ps at SS, +24.0 ps in sign-off
   * - H2
     - The ECO's repair step may only add or size buffers, and SLVT is not loaded in the settings that the released builds read, so none of the plan's levers for the credit path could run.
     - high
     - A sizing stage for named path cells: threshold-voltage swaps and sizes in the same footprint, and swaps of equivalent input pins, with every slack held at SS and FF. SLVT only in the level's own settings.
     - ``eco/revb_size.tcl``: the trial of Run 27 (three LVT swaps, +11.1 ps at SS in the flow's timer; a refused footprint and a refused pin swap). The release list is empty, since no path fails.
   * - H3
     - A frozen table copied from ``mre-revb`` fails on the moved pins, and without ``pins`` nothing held link 3 to ``mre-revb``'s positions.
     - high
     - The frozen table keeps ports, clock tree, logic, outline and placement. An own check compares all 532 pins, layer and box, with ``mre-revb``'s release 1.1 DEF.
     - ``make grade-revb-pins`` (seen to fail on the grade's own DEF, Run 27), ``tests/test_pin_list.py``; sign-off ``frozen``
   * - H4
     - The release bars allow nothing open, and the plan expected a miss of about 21 ps before repair.
     - medium
     - After three well-founded attempts a miss would stay pending with its best figure, and the level would be marked not signed off while the other three pass their bars.
     - Not needed: no path failed (Run 27), and the release run judged all four levels at their release bars
   * - H5
     - The ECO scripts read ``flow/flow.sdc``, with ``mre``'s 2,222 ps ``scan_en`` bound, where the grade has 2,000 ps.
     - low
     - The scripts read the level's own layout constraints (``MRE_FLOW_SDC`` of the level's settings).
     - ``mre-revb``'s DEF rebuilt byte for byte with the shared scripts (``1fdc2ee5...``, Run 27 and the release run)
   * - J1
     - The compact derivative draws the same power in 80% of ``mre``'s area. On ``mre``'s grid that gives static IR drop of about 3.2%, and about 4% among the standard cells, whose free area falls by a factor of 1.58.
     - high
     - The grid is designed with the floorplan: M5 and M6 among the cells at 4.32 um (0.8 of ``mre``'s pitch), M8 at 7.2 um and M9 at 10.8 um, the straps over the macros as in ``mre`` and none added there on M5 to M7. Static IR is measured on the first layout that routes.
     - Sign-off ``ir`` on the first routed layout (Run 30: VDD 11.97% at group record 1, whose grid met no VDD strap on M7; the M7 offset moved in Run 31) and in the release run
   * - J2
     - A stack of four 42 um banks with 2 um halos leaves at most 3.6 um of channel at an aspect of 1.4 and 10.2 um at 1.5.
     - medium
     - Columns of three banks facing each other across the resolver, the records at the ends of the walker band, a halo rule for macros that abut (4 um apart, no rows between) and bands of at least 18 um in front of pins, all derived in the specification before the first placement.
     - The level's floorplan check (row lengths, keep-outs, orientations) and the first placement's congestion map (Run 30)
   * - J3
     - ``mre``'s 52% starting utilization and aspect of 1.4 cannot hold in 25,221 um2, so a floorplan check with ``mre``'s figures fails by design.
     - low
     - The level states its own starting utilization (65%) and aspect (1.3) with the reason, and its floorplan check uses them and a die of at most 25,221 um2.
     - ``make compact-check-floorplan``; ``tests/test_check_floorplan.py`` fails the compact case on ``mre``'s figures and ``mre``'s case on the compact's
   * - J4
     - The plan gave ``mre``'s placed share as 56.3% of the core, which is 55.8% (56.3% is sign-off's count).
     - low
     - The plan's table gives both figures.
     - No run needed
   * - K1
     - A uniform grid of 80 clusters gives each quadrant stretch about five clusters, and the overflow event first written (a return at 8 with no copy leaving) pulls the round robin and two 16:1 multiplexers into the copied cones.
     - high
     - The event is any return while the counter holds 8 (``credit[p][3]``, with ``a_credit_range``), one AND of two registers for each port. Clusters follow the cell density, with at least five in each quadrant stretch, and carry two AOI22, an OAI22 and a three-input gate; the specification states each band's capacity.
     - The patch finder's cones (57 cells of the synthesis, no round robin) and the mapping's record (Run 33). The flops give QN only, so the terms took OAI22 and NOR2 in place of AOI22, the quadrant stretches ran short of OAI22 and buffers, and 56 pins stay over the transition limit: open (signoff/pending)
   * - K2
     - Drive-1 repeaters on the run of about 243 um from quadrant 3 to the table engine leave about 10 ps of a 1,111 ps cycle.
     - medium
     - The cluster's buffer is a BUFx2, and the event is registered in its quadrant by a spare flop, so that the long run is register to register.
     - Sign-off timing of ``mre_compact-metal``: setup +52.4 ps at SS (Run 33), the event runs buffered from the flop's own cluster
   * - K3
     - The frozen clock tree compares cells, places and sinks but not wires, so a reroute of a clock leaf beside a used cluster passes it, against a base hold margin of +10.4 ps at FF.
     - medium
     - The changed nets are routed in a scratch session with every other net held as a special net and spliced in, as revision B's route stage does, and every clock pin's arrival is compared with the base at SS and FF within 1 ps.
     - ``make metal-checks``: clock wiring unchanged, arrivals within 0.771 ps at FF but up to 1.727 ps at SS from the coupling of new wires beside quadrant leaves (Run 33): open
   * - L1
     - The metal-only revision's arrival shift (1.727 ps at SS) comes from wiring that a plan starting from its database would keep.
     - high
     - The base-layer revision starts from the base's final database and reruns the assignment with new cells allowed. The cause was read on the metal-only revision's SPEF first: parallel runs one track from clock wires on the same layer, two levels above the leaves, from new nets and from base nets routed anew (Run 35). New cells sit beside the counters that they read and off clock wiring on their pins' layer and the one above, and every clock pin's arrival is checked after the first route and on the final layout.
     - Run 35's cause record; the revision's check after its first route (0.681 ps SS, 0.323 ps FF) and ``make revision-checks`` on its final layout (0.702 ps SS, 0.346 ps FF, Run 36)
   * - L2
     - A new gate taking over a spare substitute's term leaves a double driver or a half-wired spare, and small spares free too few sites for a new cell.
     - high
     - Each gate of the cone goes either on one spare or on one new cell, never both. A spare is used with every input on a signal net and its output loaded, or left whole and tied. Removals are of unused spare gates only, named in ``eco/revision_removed.txt``, and count with the added cells against 0.2% of the base's cells.
     - ``scripts/spare_report.py`` on the revision (77 used, 1,085 left, none removed or half-wired, Run 36); it fails on a NAND2 with one input rewired and the other tied, and on a removed spare that is not listed (``tests/test_spare_checks.py``)
   * - L3
     - The layer check reads DEF wiring only, so new cells' front-end, V0 and M1 shapes go unlisted.
     - medium
     - The changed layers come from a flat layer-by-layer XOR of the two GDS files, standard cells included, run on both revisions.
     - ``scripts/gds_xor.py`` in ``make revision-checks`` and on the metal-only revision (Run 36): M1, V0 and every front-end layer unchanged in the metal-only revision, changed in the base-layer one; M8, V8 and M9 unchanged in both
