Umangite-MRE interface
======================

The engine takes one request per core cycle, decides which of the 64 ports get a copy, and sends the copies out on four egress links, one per 16-port quadrant. Bridged requests flood a bridge domain's membership bitmap, and routed requests use a group's bitmap, its replication list, or both. For every accepted request exactly one release goes to the buffer manager, carrying the number of copies that were queued for egress. This page gives what is seen at the ports and in the tables, fully enough to build a testbench from. Port ``p`` (0 to 63) belongs to quadrant ``p / 16`` and is port ``p % 16`` within it. All core-side behaviour is in ``clk`` cycles, and all register-side behaviour of the APB slave in ``apb_clk`` cycles.

Ports
-----

Every input of the request, policer, credit and APB interfaces is sampled on the rising edge of its clock into a register beside its pin, and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     -
     - APB reset, active low, asynchronous assertion
   * - ``req_valid``, ``req_data``
     - in
     - 1, 96
     - clk
     - Request, accepted at an edge where both valid and ready are high
   * - ``req_ready``
     - out
     - 1
     - clk
     - The engine can accept a request at the next edge
   * - ``pol_valid``, ``pol_data``
     - in
     - 1, 66
     - clk
     - Storm-control update, no backpressure
   * - ``eg0_valid`` .. ``eg3_valid``
     - out
     - 1
     - clk
     - One copy on the link in this cycle
   * - ``eg0_data`` .. ``eg3_data``
     - out
     - 40
     - clk
     - Egress word
   * - ``eg0_credit`` .. ``eg3_credit``
     - in
     - 16
     - clk
     - One bit per port of the quadrant; a one returns one credit
   * - ``rel_valid``, ``rel_handle``, ``rel_count``
     - out
     - 1, 20, 12
     - clk
     - Release, no backpressure
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 16, 32
     - apb_clk
     - APB3 slave: select, enable, write, address, write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - apb_clk
     - APB3 read data, ready, error
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     -
     - Scan shift enable and chain inputs; held at 0 in operation
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs

``req_ready`` is low at every edge at which the core is in reset or stalled. A request is accepted at an edge where ``req_valid`` and ``req_ready`` are both high. ``req_data`` may change freely while ``req_valid`` is low, and should be held while ``req_valid`` is high and ``req_ready`` is low (a request that is withdrawn before it is accepted is simply not accepted).

Formats
-------

Request (``req_data``)
~~~~~~~~~~~~~~~~~~~~~~

======== ========== ==========================================================================
Bits     Field      Meaning
======== ========== ==========================================================================
19:0     handle     Packet handle, returned in every copy and in the release
21:20    class      Storm-control class: 0 broadcast, 1 unknown unicast, 2 unknown multicast, 3 known multicast
22       group      0: flood the bridge domain; 1: replicate to the group
32:23    domain     Bridge domain, 0 to 1,023 (read only when group is 0)
41:33    group_id   Group, 0 to 511 (read only when group is 1)
47:42    ingress    Ingress port
63:48    hash       LAG hash
75:64    rewrite    Rewrite index of the bitmap copies
95:76    reserved   Not read
======== ========== ==========================================================================

Policer update (``pol_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits 63:0 are a suppression mask and bits 65:64 the class it belongs to. At an edge where ``pol_valid`` is high, the storm mask of that class is replaced by the mask. A one suppresses bitmap copies of that class to that port.

Egress word (``egN_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ========== ==========================================================================
Bits     Field      Meaning
======== ========== ==========================================================================
11:0     rewrite    Rewrite index: the request's for a bitmap copy, the node's for a list copy
31:12    handle     Packet handle
35:32    port       Port within the quadrant (the copy's port is 16 N + this)
39:36    parity     Bit 36 + i is the XOR of bits 8 i + 7 to 8 i (even parity of each byte of 31:0)
======== ========== ==========================================================================

``egN_data`` is meaningful only in a cycle in which ``egN_valid`` is high.

Release
~~~~~~~

``rel_valid`` is high for one cycle for each accepted request, with ``rel_handle`` the request's handle and ``rel_count`` the number of its copies that were queued for egress (0 to 2,111: at most 63 bitmap copies, since the ingress port is pruned, and 2,048 list copies). At most one release is given per cycle. A release is sent after every copy of the request has been queued, dropped or masked, and may come before the queued copies have left on their links. Releases of different requests may come in any order.

Credits
~~~~~~~

Each port has a credit counter that starts at 8 after a core reset, which is the depth the egress partner is taken to have. A copy leaves on its link only when its port's counter is above zero, and takes one credit. Each one on ``egN_credit[i]`` at a rising edge of ``clk`` returns one credit to port ``16 N + i``. A partner must never return more credits than it was given; the counter does not go above 8.

Tables
------

All tables are written over APB. None of them is cleared by a reset, so after power-up every entry must be written before a request can read it. The tables keep their contents through either reset.

Flood membership
  1,024 entries of 64 bits, one per bridge domain. Bit ``p`` set means port ``p`` is a member.

Group bitmap
  512 entries of 64 bits, one per group. Bit ``p`` set means port ``p`` gets a bitmap copy.

Group record
  512 entries of 32 bits, one per group.

  ======== ============== ========================================================
  Bits     Field          Meaning
  ======== ============== ========================================================
  10:0     head           Node address of the first node of the list
  11       list_valid     The group has a replication list
  12       bitmap_valid   The group bitmap is used
  31:13    unused         Stored and read back, not used
  ======== ============== ========================================================

List node
  2,048 entries of 32 data bits; the engine adds 7 check bits of a SEC-DED code on every write.

  ======== ============== ========================================================
  Bits     Field          Meaning
  ======== ============== ========================================================
  10:0     next           Address of the next node
  11       last           This node ends the list
  18:12    target         Bit 18 clear: port ``target[5:0]``. Bit 18 set: LAG ``target[4:0]``
  30:19    rewrite        Rewrite index of this node's copy
  31       reserved       Stored and read back, not used
  ======== ============== ========================================================

Port isolation
  64 rows of 64 bits, one per ingress port. Bit ``p`` of row ``i`` set means a request from ingress port ``i`` may send a bitmap copy to port ``p``. Write all ones for no isolation.

Port-to-LAG map
  64 entries of 6 bits, one per port. Bit 5 set means the port is a member of LAG ``bits[4:0]``; bit 5 clear means it is in no LAG.

Designated-member masks
  16 entries of 64 bits, one per hash bucket. The bucket of a request is ``hash[15:12] ^ hash[11:8] ^ hash[7:4] ^ hash[3:0]``. Software sets, in each bucket, exactly one member bit of each LAG and the bit of every port that is in no LAG. The engine does not check this.

Storm masks
  4 entries of 64 bits, one per class, written only by the policer. They are cleared to zero (no suppression) by a core reset and can be read over APB.

The SEC-DED code
~~~~~~~~~~~~~~~~

The 39-bit stored word is ``{check[6:0], data[31:0]}``. The code is a Hamming code extended by an overall parity bit. The 32 data bits take, in order from bit 0, the positions 3, 5, 6, 7, 9 to 15, 17 to 31 and 33 to 38 of a 38-position codeword (every position that is not a power of two). Check bit ``i`` for ``i`` from 0 to 5 is the XOR of the data bits whose position has bit ``i`` set, and check bit 6 is the XOR of all 32 data bits and check bits 0 to 5. On a read the syndrome is the XOR of the stored check bits 0 to 5 with those recomputed from the stored data, and the parity error is the XOR of all 39 stored bits.

============ ================ ==========================================================
Syndrome     Parity error     Outcome
============ ================ ==========================================================
0            0                No error
0 to 38      1                Single-bit error, corrected (a syndrome of 0 names check bit 6)
39 to 63     1                Uncorrectable, handled as a double-bit error
not 0        0                Double-bit error, not corrected
============ ================ ==========================================================

Replication
-----------

Bitmap copies
~~~~~~~~~~~~~

A request with ``group`` clear reads the flood membership of its domain. A request with ``group`` set reads the group record of its group and, when ``bitmap_valid`` is set, the group bitmap. The bitmap is then masked::

    copies = bitmap & ~storm[class] & isolation[ingress] & ~prune & designated[bucket]

The prune mask has the ingress port's bit set and, when the map puts the ingress port in LAG ``L``, the bit of every port that the map puts in LAG ``L``. Each set bit of ``copies`` gives one copy to that port, with the request's handle and rewrite index. A group with ``bitmap_valid`` clear makes no bitmap copies.

List copies
~~~~~~~~~~~

A request with ``group`` set whose record has ``list_valid`` set walks the list from ``head``. Each node read gives at most one copy, with the request's handle and the node's rewrite index. A node whose target is a port gives a copy to that port. A node whose target is LAG ``L`` gives a copy to the lowest-numbered port that the map puts in LAG ``L`` and whose bit is set in ``designated[bucket]``, and gives no copy when there is none. List copies are not masked by storm, isolation or pruning masks. So a list may send a copy back to the ingress port, and a routed group that must not do so leaves that port out of its list.

A walk ends at a node with ``last`` set, after that node's copy. It also ends at a node with a double-bit error, which gives no copy and sets ``STATUS.double_error``, and after its 2,048th node read, which sets ``STATUS.walk_limit`` when that node neither ends the list nor has a double-bit error (the 2,048th node still gives its copy). A single-bit error is corrected and sets ``STATUS.corrected``.

Queues, drops and egress
~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a queue of 16 copies. A copy whose queue already holds 16 copies when the copy arrives is dropped, is counted in its quadrant's ``DROPS`` counter, sets its quadrant's flag ``STATUS.dropped[q]``, and is left out of the release count. A queued copy counts toward the 16 until the edge at which it is loaded into the egress register. A copy is never stalled by a full queue, so a port that returns no credits never holds up copies to other ports. A link sends one copy per cycle, taken from its quadrant's ports in round-robin order among those that have both a queued copy and a credit.

Order
~~~~~

At each port:

* bitmap copies leave in the order in which their requests were accepted;
* list copies made from the same list node, reached after the same number of node reads, for requests to the same group leave in the order in which their requests were accepted;
* there is no order between a bitmap copy and a list copy, nor between list copies made from different nodes or for different groups, even where two groups' lists share nodes.

So two requests A then B to a group whose list visits port 5 twice (nodes 1 and 2) may give A1, B1, A2, B2 at port 5, but never B1 before A1 nor B2 before A2.

Among active walks the oldest is served first when it has a node read to make. Table writes over APB that take a memory cycle from the datapath do not change these orders.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

=========================================== ===================================================================
Figure                                      Value
=========================================== ===================================================================
Requests accepted                           one per cycle while no stage is stalled
Bitmap copies                               two per cycle, in two different quadrants
List nodes                                  one per cycle while two or more walks are active
Links                                       one copy per cycle each
Request to first copy, no contention        at most 10 cycles, from the accepting edge to the edge at which the copy is in the egress register
=========================================== ===================================================================

The engine stalls requests only while a walk has no free context, a table access takes a memory cycle, or an internal staging buffer is full. A table access takes a cycle of the one bank it addresses.

Table access over APB
---------------------

The slave follows APB3. It adds wait states while an access crosses into the core clock. An access has at most 5 wait states, and at most 11 - k, so 10 at most, when its setup phase is in the k-th of the first 5 ``apb_clk`` cycles after ``apb_rst_n`` rises: the slave's own reset is released 4 ``apb_clk`` edges after the pin, or 5 when its synchronizer resolves a cycle late, and the slave takes an access that is under way at the next edge. Addresses are byte addresses of 32-bit words, and ``apb_paddr[1:0]`` is ignored.

================= =================== ========== ==================================================
Address           Table               Access     Word
================= =================== ========== ==================================================
0x0000 + 8 d      flood membership    RW         +0: bits 31:0 of domain d, +4: bits 63:32
0x2000 + 8 g      group bitmap        RW         +0: bits 31:0 of group g, +4: bits 63:32
0x3000 + 4 g      group record        RW         group g
0x3800 + 8 i      port isolation      RW         +0: bits 31:0 of row i, +4: bits 63:32
0x3A00 + 4 p      port-to-LAG map     RW         bits 5:0 of port p, 31:6 read 0
0x3B00 + 8 b      designated mask     RW         +0: bits 31:0 of bucket b, +4: bits 63:32
0x3B80 + 8 c      storm mask          RO         +0: bits 31:0 of class c, +4: bits 63:32
0x3C00            STATUS              RW1C       bit 0 double_error, 1 walk_limit, 2 corrected, 3 + q dropped[q]
0x3C10 + 4 q      DROPS q             RO, W      drops of quadrant q (16 bits, saturating); any write clears it
0x3C20            NODE_FLIP_DATA      RW         XOR applied to data bits of every node write
0x3C24            NODE_FLIP_CHECK     RW         bits 6:0: XOR applied to check bits of every node write
0x4000 + 4 n      list node           RW         data bits of node n
other                                 error      PSLVERR, no effect, reads 0
================= =================== ========== ==================================================

A 64-bit entry is written in two accesses: a write of the low word (+0) is held, and a write of the high word (+4) writes the whole entry with the held low word. A write of the high word leaves the hold register as it is. Software writes the low word first. One hold register serves every 64-bit table, and ``rst_n`` clears it. Unused register bits read 0, and ``target[5]`` of a LAG target is ignored. A read of either word reads the entry and returns that half. A read of a list node returns the stored data bits, uncorrected. Writes to read-only registers have no effect and no error. The flip registers are for testing the code: the check bits are computed from the written data, and both flips are then applied before the word is stored. They reset to zero with ``rst_n``, as do ``STATUS`` and the ``DROPS`` counters.

``STATUS`` holds seven sticky flags. Bits 2:0 are set by the walk events described under List copies. Bit ``3 + q``, ``dropped[q]``, is set in every core cycle in which quadrant ``q`` drops a copy for a full queue, which is the same event that counts in ``DROPS q``. A ``STATUS`` or ``DROPS`` read whose setup phase comes after a request's release sees every flag and drop of that request. Every flag stays set until a write with a one in its bit clears it, and a zero leaves it as it is. So software that polls ``STATUS`` learns of a drop without reading the four counters, and clears the flag of each quadrant it has dealt with (for example a write of 0x20 clears ``dropped[2]`` alone). A write to ``DROPS q`` clears the counter and leaves ``dropped[q]`` alone. A drop in the cycle in which a clearing write takes effect is covered under Requests that meet.

An access completes with ``PSLVERR`` high, no effect and read data 0 when its address is not mapped or when it starts while the core is in reset. An access in progress when ``rst_n`` falls completes normally or with ``PSLVERR``, and a write answered with ``PSLVERR`` may have been performed. After ``rst_n`` is released, accesses may still complete with an error for up to 5 ``apb_clk`` cycles, and then complete normally. While ``apb_rst_n`` is asserted ``apb_pready`` stays low, so no access completes.

Resets
------

=============== ================================================================================================
Reset           What it does
=============== ================================================================================================
``rst_n``       Resets the packet path: requests, walks, queued copies, copies in flight and releases not yet
                sent are dropped; credit counters restart at 8, storm masks at zero, ``DROPS`` at zero and every
                flag of ``STATUS``, the drop flags included, at zero.
                ``req_ready``, every ``egN_valid`` and ``rel_valid`` fall as soon as ``rst_n`` falls, before the next
                edge. Requests, policer updates and credits are ignored while it is asserted and after its release
                until the first edge at which ``req_ready`` is high. The egress partners, the policer and the
                ingress pipeline are reset with the core. How APB accesses complete around it is given under
                Table access over APB.
``apb_rst_n``   Resets the APB slave. ``apb_pready`` falls as soon as ``apb_rst_n`` falls. An access in progress is
                abandoned: if it had already reached the core it is performed but not answered, otherwise not.
                The packet path is not disturbed. The hold register, the flip registers, ``STATUS`` and ``DROPS``
                keep their values.
=============== ================================================================================================

Each reset must be held low for at least 8 rising edges of ``clk`` and 4 rising edges of ``apb_clk``, with both clocks running. That covers the two-stage synchronizer, the two further reset flops, one edge for each of the two levels of clock gates, and the synchronizer on the other side of the APB crossing. Neither reset clears a table.

After ``rst_n`` rises, ``req_ready`` rises within 4 ``clk`` edges, and a request presented from the first cycle after the release is accepted at the first edge at which ``req_ready`` is high. After ``apb_rst_n`` rises, an access may start in the first ``apb_clk`` cycle and completes normally.

Requests that meet
------------------

================================================================ ===============================================================
Case                                                             Outcome
================================================================ ===============================================================
APB write to a table entry that a request or a walk reads        The request sees the old or the new entry, never a mix of the
around the same time                                             two halves. A request accepted 8 or more ``clk`` cycles after
                                                                 the access completes on APB sees the new entry. A request
                                                                 accepted earlier, and every node, LAG map entry and designated
                                                                 mask that a walk reads while the write lands, may see either.
Policer update while requests are being masked                   An update at edge ``e`` applies to every request accepted at
                                                                 ``e`` or later, and to none accepted at ``e - 4`` or earlier;
                                                                 for requests in between the order is free.
Node write while a walker reads that node                        The walker reads the old or the new word, whole.
Queue entry written and read in one cycle                        Cannot happen: a copy is read from its queue no earlier than
                                                                 the cycle after it was written. An empty queue with a credit
                                                                 sends a copy straight to the egress register.
Two copies for one port from different requests                  See Order.
Credit returned in the same cycle as a copy takes one            Both count.
Release of two requests due in one cycle                         One is sent; the other follows in a later cycle.
Copy for a port whose queue is full                              Dropped and counted; the others of the request go on.
Drop in quadrant ``q`` as a write clearing ``dropped[q]`` lands  The flag stays set, and the drop counts in ``DROPS q``. A
                                                                 ``STATUS`` write takes effect in one ``clk`` cycle after its
                                                                 setup phase and before it completes. So a drop before the
                                                                 setup phase is cleared, a drop after completion stays flagged,
                                                                 and a drop in between may leave the flag set or clear.
Drop in quadrant ``q`` as a write to ``DROPS q`` lands           The drop counts, and the counter restarts at 1. A ``DROPS``
                                                                 write takes effect at one ``clk`` edge after its setup phase
                                                                 and before it completes. A drop before the setup phase is
                                                                 cleared, a drop after completion counts, and a drop in between
                                                                 may count or not.
================================================================ ===============================================================

Scan
----

``scan_en`` high shifts eight chains from ``scan_in[k]`` to ``scan_out[k]`` on ``clk`` and ``apb_clk`` at up to 100 MHz. ``scan_out`` is low while no chain is stitched. In operation ``scan_en`` and ``scan_in`` are held low.

Figures of the workload run
---------------------------

The testbench's workload run prints one line ``FIGURE name value`` for each of these. Rates are counts divided by the cycles from the first counted event to the last (last edge minus first edge).

====================== =====================================================================================
Figure                 Definition
====================== =====================================================================================
``request_rate``       Accepted requests over the cycles from first to last acceptance, over 4,096 single-copy
                       requests spread over the four quadrants, every credit returned at once
``copy_rate``          Bitmap copies over the cycles from the first copy to the last, over 1,024 floods to all
                       64 ports, counted at the egress links, which see the copies at a fixed delay
``node_rate``          List copies over the cycles in which two or more walks are in progress, over lists of
                       1 to 64 nodes with no stall; a walk counts as in progress from its first copy on its link
                       to its last
``first_copy_latency`` The largest number of edges from a lone request's accepting edge to the edge at which its
                       first copy is in the egress register, over lone bitmap and list requests
====================== =====================================================================================

It also prints ``copy_rate_random`` (floods to random domains), ``request_rate_blocked`` and ``node_rate_blocked`` (the same loads while one port returns no credits), and ``load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns``, which bound a full-load phase and an idle phase for the power comparison.
