Run 16: make signoff from a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit 3f68952 with an empty build folder, at the pinned thread counts (8 for the layout, 4 for sign-off) and without ``--record``. It took 52 minutes: synthesis to GDS and views of both revisions, the whole sign-off of each, then every own check with ``make -k``. The final DEFs of both revisions are byte for byte those of Run 15 (SHA-256 ``c99044b9f6b91933...`` for the base, ``1fdc2ee551bb439d...`` for revision B), so the figures of Run 15 and the documents that quote them stand for this run too.

Sign-off 1.6d, verdict lines::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 70 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS mre-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, in the same run::

    xcheck rtl: PASS, 1236 edges checked, no unknown control output
    xcheck mre.v: PASS, 1236 edges checked, no unknown control output
    vt_share: PASS, SLVT share 0.00% against at most 35%
    scan_shift mre.v: PASS, 8 of 8 chains reported, SCAN PASS
    instance_count 5_2_route.def: 51348 standard-cell instances (5019 taps included, 0 fill and decap cells and 14 macros left out)
    idle_power mre.v: PASS, idle at 9.12% of full load, against at most 15% (SS libraries, mre_slow.spef)
    Clock transitions: 12161 clock-net pins, worst 63.6 at clkbuf_3_3__f__09599_/A, limit 85
    clock_report: PASS at corner SS (27 s)
    clock_report: PASS at corner FF (28 s)
    eco_pins: PASS
    eco_changes: PASS, 0 of 51362 base instances added, moved or resized (0.00%, limit 3.0%), 0 removed (none may be)
    eco_clocks slow: PASS, 0 pins over 1.0 ps
    eco_clocks fast: PASS, 0 pins over 1.0 ps

The scan shift simulation held the ``scan_en`` protocol at every clock edge. Revision B's pins were 57 on the south edge with no other pin moved, its budgets 590 ps and 555 ps, its cell changes counted against the base just built, and its clock arrivals within 0.073 ps at SS and 0.033 ps at FF. ``make eco-equiv`` proved revision B's netlist equivalent to the RTL, with ``scan_en`` held at 0. The make target exited 0.

=============================== ================ ================
Figure                          Run 13           Run 16
=============================== ================ ================
Verdict, base                   FAIL (record)    PASS
Verdict, revision B             FAIL (record)    PASS
Setup slack, SS                 +75.4 ps         +87.2 ps
Hold slack, SS                  +18.6 ps         +30.0 ps
Hold slack, FF                  +3.7 ps          +8.8 ps
Static IR drop, worst rail      2.53%            2.53% (VDD)
Clock-pin slew, TT              40.6 ps          38.5 ps
Clock skew (sign-off)           54.1 ps          44.8 ps
Worst data transition, SS       307 ps           139.1 ps
Worst clock transition, SS      63.2 ps          63.6 ps
Largest fanout                  68               32
Power, workload full load       77.2 mW          77.8 mW
Placed cells (sign-off)         40,889           46,329
Instances before fill           45,908           51,348
Cell area, utilization          6,560 um2, 54.6% 7,060 um2, 56.2%
Wire length                     356,122 um       378,424 um
Mutants caught, all and control 29/30, 18/20     30/30, 19/20
Idle power against full load    8.61%            9.12%
Revision B: cells changed       0                0
Revision B: nets rerouted       57               57
=============================== ================ ================

Clock structure
---------------

The own clock report of this run at SS, with the pins of the earliest and latest arrival left out (``build/checks/clock/SS.log`` has them)::

    Clock report at corner SS (time unit 1ps)

    Root clock gates, setup slack at the enable with the constraints' derates
    gate                                 clock         slack  enable from                          distance
    g_quad_gate[0].u_gate.u_icg          clk           676.5  quad_enable[0]$_SDFF_PP1_            1.2 um
    g_quad_gate[1].u_gate.u_icg          clk           677.2  quad_enable[1]$_SDFF_PP1_            1.2 um
    g_quad_gate[2].u_gate.u_icg          clk           650.0  quad_enable[2]$_SDFF_PP1_            1.2 um
    g_quad_gate[3].u_gate.u_icg          clk           648.8  quad_enable[3]$_SDFF_PP1_            1.2 um
    u_expander_gate.u_icg                clk           628.4  expander_enable$_SDFF_PP1_           1.2 um
    u_release_gate.u_icg                 clk           626.9  release_enable$_SDFF_PP1_            1.2 um
    u_resolver_gate.u_icg                clk           605.4  resolver_enable$_SDFF_PP1_           1.2 um
    u_tables_gate.u_icg                  clk           559.5  tables_enable$_SDFF_PP1_             1.2 um
    u_walker_gate.u_icg                  clk           591.1  walker_enable$_SDFF_PP1_             1.2 um
    Other clock gates on the first level of a clock: 61

    Insertion delay and skew, nominal late rising arrival at the clock pins
    group                                   count        min       mean        max       skew
    clk, registers                           8695      420.1      438.2      473.3       53.2
    clk, port registers                       412      427.8      437.8      448.9       21.1
    clk, macros                                14      378.7      437.3      544.1      165.4
    apb_clk, registers                         93      149.8      156.2      159.8       10.0
    apb_clk, port registers                    84      150.8      156.6      159.8        9.0
    apb_clk, macros                             0

    Below each root clock gate, registers and macros
    g_quad_gate[0].u_gate.u_icg               337      434.3      440.5      459.2       24.9
    g_quad_gate[1].u_gate.u_icg               337      430.9      442.7      449.0       18.0
    g_quad_gate[2].u_gate.u_icg               337      426.4      430.1      439.6       13.2
    g_quad_gate[3].u_gate.u_icg               337      394.2      431.5      438.4       44.2
    u_expander_gate.u_icg                    1161      426.1      432.5      440.6       14.5
    u_release_gate.u_icg                     1501      428.1      437.5      448.9       20.9
    u_resolver_gate.u_icg                     810      378.7      445.5      544.1      165.4
    u_tables_gate.u_icg                      1779      420.1      443.4      460.5       40.4
    u_walker_gate.u_icg                      1141      426.0      434.9      487.1       61.1

    Clock transitions: 12161 clock-net pins, worst 63.6 at clkbuf_3_3__f__09599_/A, limit 85

Every root gate's enable is set by a flop 1.2 um from the gate and arrives with 559 ps or more to spare, because the gate sees the clock more than 300 ps before the registers it feeds. The port registers of clk lie within 21.1 ps of each other. The widest subtree is the resolver's, because its macros hang at different depths: the group 1 bitmap is 19 um from a leaf and fed one level above it at 378.7 ps, while flood bank 0 sits 89 um from the nearest leaf and is fed through a repeater at 544.1 ps. Sign-off's clock skew of 44.8 ps is the spread of the clk register clock pins alone, without the macros, taken between the early and late latency with the derates in place. This report takes nominal late arrivals and reads 53.2 ps. The difference between the two was not worked out. The spread costs nothing that sign-off judges: setup is +87.2 ps and hold +8.8 ps at FF, and the port registers lie within the 5% bar.

Run 13's data transition and fanout were read afterwards on a rebuild of its scripts (Run 14). The mutant survivor that remains is the table engine's abandon clear, shown harmless by a proof (Run 14, Coverage and mutants). CI (``bash .ci/run`` in a fresh clone with an empty HOME) passed in 4.5 minutes on commit a5e69b2, whose flow and checks are those of this run.
