Run 22: the release 1.1 layout against a 1 GHz clock
====================================================

This run is the first step of the 1 GHz grade (``mre_1g``). It times the base revision's release 1.1 layout, as it is, against the grade's functional constraints at SS, and sorts every setup endpoint by the unit that owns it and by the kind of its worst path. It was made on the working tree at commit 4d7c58f with ``make slack-histogram`` (OpenROAD, 4 threads). The inputs are Run 21's ECO layout ``build/mre_eco2/final/mre.def`` (SHA-256 ``629462e365197904...``, as in Run 21), its netlist and its SS parasitics ``mre_slow.spef`` (``c4e5d418079331bf...``). Nothing was rebuilt.

What was timed
--------------

``constraints/mre_1g_func.sdc`` is the functional mode of ``mre_func.sdc`` with the core clock at 1000 ps and the one-period bounds of the resets and the APB crossing at 1000 ps. The port budgets, the uncertainty (35 ps for setup) and the derates (0.95 and 1.05, for the macros 0.90 and 1.10) are those of ``mre_func.sdc``. Clocks are propagated, and the port delays are taken against the mean clock arrival at the port registers, as in sign-off. The same layout was then timed once more with ``constraints/mre_func.sdc`` (1111 ps).

The script reads the worst setup path of each endpoint and gives it a unit and a kind:

- The unit is the unit instance that begins the name of the endpoint's cell (``u_walker``, ``g_quad[1].u_quadrant`` and so on). Cells named by synthesis or repair, the top's own registers, the root clock gates and the output ports go to ``top``. So do the 470 clock gates that synthesis inserted (``clockgate$_N``) and the ECO's cells.
- The kind comes from the check and the two ends. Paths between the two clocks, paths under a ``set_max_delay`` bound and recovery checks are "crossing or other". A macro input pin is "into" its macro, and a register fed by a macro output is "out of" it, with one kind for each macro instance (named without ``.u_macro``), so that each queue stands apart. The enable of an ICG cell is a "clock-gate enable". Scan inputs (``SI``) are timed in the functional mode, but the scan mux never selects them there, so they have a kind of their own and stay out of "register to register".

An endpoint that fits none of these, or whose cell belongs to no known unit, is an error and fails the run. Both runs found 19,529 timed setup endpoints, and 5 endpoints without a timed check (the write clock pins of the five register files). The script wrote ``build/checks/histogram/mre_1g_func.tsv``, ``.rpt`` and ``.log``, and the same for ``mre_func``::

    slack_histogram: DONE at corner SS, 19529 endpoints, 32 failing, worst -27.2, total negative slack -378.2 (76 s)
    slack_histogram: DONE at corner SS, 19529 endpoints, 0 failing, worst 83.8, total negative slack 0.0 (81 s)

=================================== ================== ==================
Figure (Run 22, SS)                 1000 ps            1111 ps
=================================== ================== ==================
Failing endpoints                   32                 0
Worst setup slack                   -27.2 ps           +83.8 ps
Total negative slack                -378.2 ps          0
Endpoints below +25 ps              171                0
Endpoints below +50 ps              445                0
Endpoints below +100 ps             1,098              16
=================================== ================== ==================

Between the two runs, 19,345 endpoints moved by exactly 111 ps (those of the core clock, the APB crossings under their one-period bound and the reset bounds), the 183 within the APB clock did not move, and the scan lockup latch moved by 56 ps. The 1 GHz figures are therefore the layout's slack at its own period less 111 ps. The worst at 1111 ps, +83.8 ps on the same path, is also what the layout's own timing report (``timing_func_slow.rpt``) gives, and sign-off reads +87.2 ps by its own method.

Slack at 1 GHz
--------------

Endpoints by unit at 1000 ps (Run 22), with the worst and total negative slack in ps and the number of endpoints in each slack bin (ps):

======================== ========= ======= ====== ====== ====== ========= ======== ====== ===== ====== ======= ======
Unit                     Endpoints Failing Worst  Total  < -100 -100..-50 -50..-25 -25..0 0..25 25..50 50..100 >= 100
======================== ========= ======= ====== ====== ====== ========= ======== ====== ===== ====== ======= ======
``top``                  746       6       -23.1  -67.3  0      0         0        6      6     14     9       711
``u_req_in``             860       0       +97.0  0      0      0         0        0      0     0      3       857
``u_resolver``           2,208     1       -4.5   -4.5   0      0         0        1      28    27     11      2,141
``u_lag``                2,946     0       +18.7  0      0      0         0        0      2     8      24      2,912
``u_expander``           616       1       -10.9  -10.9  0      0         0        1      2     2      96      515
``u_walker``             2,332     4       -21.8  -71.4  0      0         0        4      7     101    135     2,085
``u_copy_router``        1,706     0       +147.7 0      0      0         0        0      0     0      0       1,706
``g_quad[0].u_quadrant`` 880       3       -13.7  -20.2  0      0         0        3      6     28     59      784
``g_quad[1].u_quadrant`` 880       0       +5.7   0      0      0         0        0      5     13     67      795
``g_quad[2].u_quadrant`` 880       4       -20.4  -22.7  0      0         0        4      8     23     53      792
``g_quad[3].u_quadrant`` 880       4       -27.2  -59.5  0      0         1        3      31    7      59      779
``u_release``            3,002     9       -25.2  -121.7 0      0         1        8      44    40     98      2,811
``u_tables``             615       0       +39.5  0      0      0         0        0      0     11     39      565
``u_storm``              776       0       +100.0 0      0      0         0        0      0     0      0       776
``u_apb``                174       0       +778.1 0      0      0         0        0      0     0      0       174
``u_apb_reset``          9         0       +910.9 0      0      0         0        0      0     0      0       9
``u_core_reset``         19        0       +551.7 0      0      0         0        0      0     0      0       19
All                      19,529    32      -27.2  -378.2 0      0         2        30     139   274    653     18,431
======================== ========= ======= ====== ====== ====== ========= ======== ====== ===== ====== ======= ======

Endpoints by kind at 1000 ps (Run 22):

===================================== ========= ======= ====== ====== ====== ========= ======== ====== ===== ====== ======= ======
Kind                                  Endpoints Failing Worst  Total  < -100 -100..-50 -50..-25 -25..0 0..25 25..50 50..100 >= 100
===================================== ========= ======= ====== ====== ====== ========= ======== ====== ===== ====== ======= ======
clock-gate enable                     479       3       -23.1  -50.9  0      0         0        3      5     14     8       449
crossing or other                     97        0       +12.2  0      0      0         0        0      1     0      0       96
input to register                     244       0       +101.2 0      0      0         0        0      0     0      0       244
into g_quad[0].u_quadrant.u_queues    144       0       +101.6 0      0      0         0        0      0     0      0       144
into g_quad[1].u_quadrant.u_queues    144       0       +5.7   0      0      0         0        0      5     0      5       134
into g_quad[2].u_quadrant.u_queues    144       0       +74.1  0      0      0         0        0      0     0      6       138
into g_quad[3].u_quadrant.u_queues    144       0       +202.4 0      0      0         0        0      0     0      0       144
into u_resolver.g_flood[0].u_bank     74        0       +278.4 0      0      0         0        0      0     0      0       74
into u_resolver.g_flood[1].u_bank     74        0       +376.5 0      0      0         0        0      0     0      0       74
into u_resolver.g_flood[2].u_bank     74        0       +350.5 0      0      0         0        0      0     0      0       74
into u_resolver.g_flood[3].u_bank     74        0       +182.1 0      0      0         0        0      0     0      0       74
into u_resolver.g_group[0].u_bitmap   74        0       +179.1 0      0      0         0        0      0     0      0       74
into u_resolver.g_group[0].u_record   42        0       +246.9 0      0      0         0        0      0     0      0       42
into u_resolver.g_group[1].u_bitmap   74        0       +242.8 0      0      0         0        0      0     0      0       74
into u_resolver.g_group[1].u_record   42        0       +376.6 0      0      0         0        0      0     0      0       42
into u_resolver.u_isolation           78        0       +311.7 0      0      0         0        0      0     0      0       78
into u_walker.u_nodes                 52        0       +11.0  0      0      0         0        0      4     7      0       41
out of g_quad[1].u_quadrant.u_queues  1         0       +569.9 0      0      0         0        0      0     0      0       1
out of u_resolver.g_flood[0].u_bank   40        0       +330.3 0      0      0         0        0      0     0      0       40
out of u_resolver.g_group[1].u_record 3         0       +620.7 0      0      0         0        0      0     0      0       3
out of u_walker.u_nodes               39        0       +593.7 0      0      0         0        0      0     0      0       39
register to output                    239       0       +162.0 0      0      0         0        0      0     0      0       239
register to register                  8,386     29      -27.2  -327.4 0      0         2        27     124   253    634     7,346
scan input                            8,767     0       +473.4 0      0      0         0        0      0     0      0       8,767
All                                   19,529    32      -27.2  -378.2 0      0         2        30     139   274    653     18,431
===================================== ========= ======= ====== ====== ====== ========= ======== ====== ===== ====== ======= ======

The ten worst endpoints at 1000 ps (Run 22) follow. Registers are named without the cell suffix that synthesis gives them. Cells are those on the data path after the launching register. Distance is the sum of the Manhattan steps between the origins of successive cells, in um, and is not the routed length. Skew is the nominal late clock arrival at the launching register less that at the capturing pin, in ps, and is positive when the capture clock is earlier.

===== ==================== ============================== ==================================== ===== ======== ======
Slack Kind                 Startpoint                     Endpoint                             Cells Distance Skew
===== ==================== ============================== ==================================== ===== ======== ======
-27.2 register to register ``u_copy_router.stage[162]``   ``g_quad[3].u_quadrant.count[34]/D`` 21    30.5     -4.7
-25.2 register to register ``u_release.result_q[2]``      ``u_release.kept[179]/D``            18    29.1     +0.6
-24.4 register to register ``u_copy_router.stage[162]``   ``g_quad[3].u_quadrant.count[9]/D``  21    29.6     -4.9
-23.3 register to register ``u_release.result_tag_q[11]`` ``u_release.kept[155]/D``            16    32.3     -4.6
-23.1 clock-gate enable    ``u_tables.command_addr[15]``  ``clockgate$_13/ENA``                17    26.8     +72.5
-21.8 register to register ``u_walker.word_bucket[1]``    ``u_walker.slots[1][32]/D``          30    83.9     +9.5
-20.4 register to register ``u_copy_router.stage[118]``   ``g_quad[2].u_quadrant.count[59]/D`` 19    34.2     +2.8
-20.1 register to register ``u_walker.word_bucket[1]``    ``u_walker.slots[3][32]/D``          30    85.3     +6.0
-19.5 clock-gate enable    ``u_walker.word_bucket[1]``    ``clockgate$_132/ENA``               20    178.5    +112.6
-18.3 register to register ``u_walker.word_bucket[1]``    ``u_walker.slots[0][32]/D``          30    84.9     +13.3
===== ==================== ============================== ==================================== ===== ======== ======

Diagnosis
---------

In Run 22 only the core clock's one-cycle paths fail: 29 register to register and 3 clock-gate enables. No macro input or output, port path, crossing or scan input fails, and no endpoint is below -50 ps. The 32 failing paths start at 13 registers: ``u_copy_router.stage[162]``, ``[118]`` and ``[32]`` (11 count registers of quadrants 3, 2 and 0), six registers of ``u_release`` (its 9 endpoints), ``u_walker.word_bucket[1]`` (four ``slots[*][32]`` bits and ``clockgate$_132``), ``u_tables.command_addr[15]`` (``clockgate$_12``, ``clockgate$_13`` and the ECO's STATUS flops ``eco2_dropped_1`` to ``3``, which count to ``top``), ``u_expander.current_bitmap[16]`` and ``u_req_in.output_q[42]``.

Logic depth is the main cause. The failing register paths have 16 to 30 cells, 21 of the 29 run less than 52 um from cell to cell, and their nominal skew lies between -10.9 and +13.3 ps. The quadrant count paths end in a ripple of five full adders (291 ps in the worst path). ``u_release.kept`` is reached through three full adders and a chain of five OR gates, mostly RVT. The walker's slot bits go through 30 cells, among them a ripple of nine AOI21 and OAI21 gates, and these are LVT already.

The clock tree is deep, and the derates on its unshared branches cost more than the nominal skew. The launching registers see 426 to 442 ps of nominal insertion delay. On the worst path the two clocks part at ``clkbuf_leaf_0_clk`` (112.9 ps), so the reconvergence credit is only 14.3 ps, and the late launch (447.7 ps) against the early capture (391.8 ps) costs 41.6 ps net, where the nominal skew is -4.7 ps. The same reading gives 28.1 ps for ``u_release.kept[179]`` and 34.4 ps for ``u_walker.slots[1][32]``.

The clock-gate enables lose the delay of the gated subtree. A gate's clock pin sits above the leaves it drives, so its clock arrives 72.4 to 112.6 ps before that of the launching register (nominal), and the ICGx1 setup time is 49.9 ps and 62.3 ps in the two full reports. ``clockgate$_12`` and ``clockgate$_13`` each clock 16 registers of ``u_tables``, and ``clockgate$_132`` clocks 15 of ``u_walker``, at the end of 178.5 um of path. The longest failing register paths go to the ECO's STATUS flops (89.9 to 130.7 um from ``command_addr[15]``) and from ``u_req_in.output_q[42]`` to ``u_resolver.read_premask[52]`` (149.7 um).

The node memory's inputs pass, with +11.0 ps. Its 11 inputs below +50 ps are all address pins, driven by the walker's one-cycle next-pointer loop: the node register ``u_walker.node_word`` takes the memory's output, its pointer is corrected there, and the next address goes back to the memory in the same cycle. The worst, ``node_word[19]`` to ``addr_in[4]``, has 21 cells over 373.5 um: the parity tree of the pointer's correction (full adders and XNOR gates), the issue choice, and four hold buffers (``hold11391`` to ``hold11393`` and ``hold14280``) that add 161.4 ps just ahead of the pin. The memory's clock, through its macro buffer and repeater, arrives 53.2 ps after the launching register's (nominal), which helps the address. The output side has +593.7 ps, with 239.8 ps from the clock to ``rd_out[1]`` under the macros' late derate.

Quadrant 1's queue write passes, with +5.7 ps. The five mask pins ``wmask_in[6]`` to ``[10]`` (+5.7 to +6.1 ps) all come from ``u_copy_router.stage[75]``, an SDFHx2 whose output takes 143.0 ps into 8 loads. After six gates of mask decode, a chain of five buffers carries the mask to the queue's pins. Each buffer drives 27 to 33 fF at 77 to 83 ps of slew, and the chain takes 268.6 ps::

    7   33.3   76.6   44.8 1049.9 ^ rebuffer8469/Y (BUFx6f_ASAP7_75t_L)
    6   28.6   82.5   65.9 1115.8 ^ rebuffer8470/Y (BUFx5_ASAP7_75t_L)
    6   28.1   80.6   68.5 1184.3 ^ rebuffer8471/Y (BUFx5_ASAP7_75t_L)
    6   28.6   82.2   68.4 1252.7 ^ rebuffer8472/Y (BUFx5_ASAP7_75t_L)
    5   27.4   79.4   65.9 1318.5 ^ rebuffer8473/Y (BUFx5_ASAP7_75t_L)
       62.7   10.3 1328.8 ^ g_quad[1].u_quadrant.u_queues.u_macro/wmask_in[6] (fakeregfile_128x64)

The queue's write clock arrives 11.2 ps after the launching register's. The same kind reads +101.6, +74.1 and +202.4 ps in quadrants 0, 2 and 3.

LVT on the failing paths
~~~~~~~~~~~~~~~~~~~~~~~~

3,681 of the 46,367 placed cells are LVT (7.9%) and none is SLVT. Every register, latch and clock gate (9,271 cells) is RVT. As a trial in a separate OpenROAD session on the same inputs, the 274 RVT cells among the 426 cells of the 32 failing paths were swapped for their LVT twins, which have the same footprint. After the swap, 4 endpoints still failed, the walker's ``slots[0..3][32]``, with a worst of -19.0 ps and a total of -40.3 ps (Run 22). The trial did not extract the layout again, and hold and power were not timed after it.

What was not checked
~~~~~~~~~~~~~~~~~~~~

Only setup at SS was timed. Hold at FF, the other corners and the shift mode were not. Each endpoint takes the kind of its worst path, so a macro output that reaches a register by a worse path counts to that path's kind, and only 83 endpoints are "out of" a macro for this reason. Why the node memory's address needed four hold buffers (most likely its late clock against its hold check at FF) was not checked.

Plan
----

From the figures of Run 22, the 1 GHz layout must change the following:

- Synthesis at 1000 ps. Most failing paths are short and deep, with little skew, so the depth must come down where the logic is built: the quadrants' count adders, the kept compare of ``u_release``, the walker's slot chain (still -19.0 ps with LVT) and the logic of the three failing clock-gate enables. With 1,098 endpoints below +100 ps at 1 GHz, synthesis needs a margin beyond the 27.2 ps that this layout misses by.
- LVT. Registers and clock gates are all RVT, and LVT on the failing paths alone left only the walker failing in the trial, so the repair must be free to use LVT on registers and paths.
- Clock tree. About 435 ps of insertion delay costs 28 to 42 ps of derate on the worst paths, and the enables of the synthesized clock gates lose 72 to 113 ps to their subtrees. A shallower tree, or gates placed nearer their leaves, gives back part of both.
- Macro clock offsets. The node memory's clock is 53.2 ps and quadrant 1's queue clock 11.2 ps later than the launching registers, with +593.7 and +569.9 ps on their output sides. Later clocks give both memories' inputs more room. Each offset must be set against the hold at FF, which already costs the node memory's address 161.4 ps of buffers.
- Placement. The ECO's STATUS flops (up to 130.7 um from their source), the resolver's premask input from ``u_req_in`` (149.7 um), ``clockgate$_132`` (178.5 um) and quadrant 1's mask, whose buffer chain must become a tree near the queue, are the placement items.

What followed
-------------

Runs 23 and 24 laid the grade out anew from a synthesis at 1,000 ps, with mre's floorplan, scripts and Vt rules. Both met setup at SS with RVT and LVT and no SLVT, so the tree, the Vt rules and the placement were not changed beyond the macro clock offsets of Run 24.
