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

Both resets are active low and asynchronous in assertion. Each must be held for at least 8 rising edges of ``clk`` and 4 rising edges of ``apb_clk``, with both clocks running. ``rst_n`` belongs to the whole packet pipeline: the ingress pipeline, the policer and the egress partners must be reset with it, because the block restarts every credit counter at 8 and every storm mask at zero. ``apb_rst_n`` can be applied alone. Neither reset clears a table, so software loads the tables once after power-up.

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

Power
-----

The block's supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``. Signals use M1 to M7, so the top may route over the block on M8 and M9 only where it keeps to the straps' tracks. The static IR drop inside the block is held to 3% of the supply at the macro powers of the specification (3 mW for the node memory, 1.5 mW for each 256-word macro, 1 mW for each other macro); drop in the chip's own grid comes on top.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, enabled by ``scan_en``. ASAP7's scan flops have only an inverting output, so the data on a chain comes out inverted at every flop; the chain description lists the polarity of each position.
