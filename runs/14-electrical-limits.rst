Run 14: electrical limits, scan enable in shift mode, and the closing changes
=============================================================================

Neither mode's constraints set a maximum transition or fanout, so sign-off's electrical check judged only Liberty's limits, and nothing bounded fanout at all. Both modes, and revision B's functional mode, now set a data transition of 160 ps, a clock transition of 85 ps and a fanout of 32, derived at SS in the specification (section Electrical limits). The layout's repair reads them from the same constraints. Shift mode also leaves ``scan_en`` free under its 4 ns budget, so that its paths to the scan multiplexers and to the clock gates' test enables are timed. The outline stays as frozen at RTL freeze, although the constraints now change synthesis.

Before the change, OpenROAD's timer on the final DEF and slow SPEF of the layout of Run 13's scripts, with the new limits applied, gave::

    data limit 160 : 727 violations
    max fanout
    _53056_/Y                                32     68    -36 (VIOLATED)
    rebuffer2227/Y                           32     64    -32 (VIOLATED)

727 pins were over 160 ps, most of them the macros' write-data pins, which one table-write bus drives across the die (up to 307 ps at ``u_resolver.g_group[1].u_bitmap.u_macro/wd_in[25]``), and 185 nets had more than 32 sinks. The worst clock pin was at 63.2 ps, under the 85 ps clock limit. On the layout of this run the same query finds no data pin over 160 ps and no net over 32 sinks, and sign-off's electrical check passed all 19 items. The clock limit was not judged by either. OpenROAD's timer does not hold clock pins to ``set_max_transition -clock_path``: with a clock limit of 50 ps it still reported no pin. Reading the slew of every pin on the DEF's clock nets found two over 85 ps at SS, ``clkbuf_macro_128842/A`` at 92.8 ps and ``clkbuf_macro_138843/A`` at 90.0 ps, the buffers of the group column's north macros. They hang on the first net below the resolver's root buffer, 90 um from its driver. Run 15 mends them and makes the own clock report judge the clock limit.

The repair that bought this is larger than the 727 pins suggest. Placement's repair inserted 188 buffers in 175 nets and resized 94 cells (14 buffers in 12 nets before), and the timing-driven placement spent 7.2% more cell area (3.1% before). The later setup repair then rebuffered more paths, whose new slews it must keep under the limit:

=================================== ==================== ==================
Cells of the final layout by name   Run 13's scripts     Run 14
=================================== ==================== ==================
Synthesized cells                   34,133               34,799
Rebuffer cells of the setup repair  1,971                6,624
Hold buffers                        3,232                4,139
Clock buffers                       953                  1,187
Standard cells before fill          45,908               52,003
=================================== ==================== ==================

A trial at 200 ps for data left 4,101 rebuffer cells and 2,992 hold buffers, and a trial without the fanout limit still gave 6,235 rebuffer cells, so the data transition limit sets most of the count. We kept 160 ps, because the derivation stands and the cost is area the core has: 56.4% of it is used at sign-off, against 54.6% in Run 13, and routing stays clean.

The first whole sign-off of the base revision (``signoff run signoff/mre.toml -j 4``, sign-off 1.6d, without ``--record``): 27 checks passed, 5 had nothing to judge, and two failed::

    FAIL  crossings    9 of 11 items passed, 186 s
            fail unlisted/shift: 1 crossings with no [[crossing]] entry: u_apb.held_addr[3] (apb_clk) to scan_out[2] (clk).
            fail other/scan_lockup_*: scan_lockup_*: matches no crossing that an earlier entry has not taken
    FAIL  record       22 of 26 items passed, 0 s
            fail cell_area_um2: 7110.1, recorded as 6560.5 (within 131)
            fail exceptions: 8, recorded as 9 (within 0.02)
            fail timed_endpoints: 48282, recorded as 39031 (within 781)
            fail wire_length_um: 3.8034e+05, recorded as 3.5598e+05 (within 7.12e+03)

With ``scan_en`` free in shift mode the crossing check takes it at 0, as ``[[inserted]]`` holds it, so it no longer follows the scan paths. The chain that ends on APB flops now shows as an apb_clk to clk crossing in shift mode as well, and the entry for the lockup latch matches nothing. The entry for the APB chain's scan output now covers both modes, and the lockup latch entry gave way to a note, since shift mode's timing and the scan shift simulation cover that path. ``--only crossings`` then passed all 10 items. The record moved for expected reasons: the area of the repair, the case analysis that shift mode no longer has, and the shift-mode endpoints that ``scan_en`` now reaches. A second whole run, with the mended crossings and ``--record``, passed::

    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ============== ==================
Figure                           Run 13         Run 14
================================ ============== ==================
Setup slack, SS                  +75.4 ps       +79.8 ps
Hold slack, SS                   +18.6 ps       +29.8 ps
Hold slack, FF                   +3.7 ps        +8.7 ps
Shift mode setup slack, SS       not recorded   +4,543 ps
Static IR drop, VDD and VSS      2.53%          2.53% and 1.94%
Clock-pin slew, TT               40.6 ps        38.2 ps
Clock skew (sign-off)            54.1 ps        72.5 ps
Cell area                        6,560 um2      7,110 um2
Utilization                      54.6%          56.4%
Placed cells (sign-off)          40,889         46,984
Wire length                      356,122 um     380,336 um
Timed endpoints                  39,031         48,282
Power, workload full load        77.2 mW        77.7 mW
Router and DRC violations        0              0
================================ ============== ==================

Sign-off's clock skew is the spread of the clk register sinks at SS, between the early and late latency, over all nine root gates. It rose to 72.5 ps, from ``u_release.free[8]`` at 417.5 ps to ``u_resolver.queue[227]`` at 490.1 ps. Both root gates put out their clock within a picosecond of each other. Below them, the resolver's tree has five buffer levels and its first net carries four of the macro clock buffers, against four levels and a light first net in the release tree. The tree builder met its 40 ps bound on its own estimate (21.8 ps) before the flow hung the 19 macro clock buffers on the tree. The spread costs nothing that sign-off judges: the port registers lie within 25.8 ps of their mean at SS against the bar of 55.6 ps, the worst setup path has 2.5 ps of skew in its favour, and among the 200 worst paths the most skew against one is 13.3 ps. ``port_skew_ns`` reads 59.1 ps because it is the worst over both modes, and in shift mode every scan register is a port register, with a bar of 500 ps.

The own clock report on this layout (``make clock-report``, about half a minute a corner) gives every root gate's enable at least 558 ps of setup slack at SS and 821 ps at FF, with each enable flop 1.2 um from its gate.

Revision B
----------

Revision B was rebuilt on this base (``make eco eco-views``): the ECO's repair found no changed path that misses and added no cell, and 57 nets were rerouted. Its whole sign-off, with the shared configuration and with ``--record``, which wrote its first rows to ``runs/signoff.csv``, passed::

    PASS  frozen       5 of 5 items passed, 70 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mre-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its change share is now a formula of the run's own figures, ``100 * (cells_added + cells_moved + cells_resized) / (placed_cells - cells_added + cells_removed)``, which read 0 of 46,984 placed cells. Setup, hold, IR drop and the clock figures equal the base's. The own checks of revision B (``make eco-checks``, about a minute) passed: link 3's 57 pins on the south edge and no other pin moved, the budgets of 590 ps and 555 ps in its constraints, 0 of 52,017 base instances added, moved or resized, every one of the 1,668 clock nets wired as before, and clock arrivals changed by at most 0.115 ps at SS and 0.058 ps at FF. ``make eco-equiv`` proved the ECO netlist equivalent to the RTL.

Coverage and mutants
--------------------

This whole run read the testbench while its APB protocol check was being added, so its mutant figures (29 of 30, 19 of 20 in control logic) are not those of any committed bench. The committed bench was run with ``--only design,bench,coverage,mutants``: 30 of 30 mutants and 19 of 20 in control logic, with 99.3% of lines and 99.0% of branches covered, and the bench figures unchanged (request rate 1.0002, copy rate 2.0001, node rate 1.0, first-copy latency 9). Of the three survivors listed before:

- Survivor 90 (``rtl/mre_apb.sv:76``, ``pending`` inverted in the logic of ``apb_pready``) raised PREADY outside an access phase during a core reset. The bench's APB monitor now fails on PREADY outside an access phase, and the ``reset_core`` run catches it. PSLVERR is judged only in the cycle that completes an access, because the slave holds its last value there, which APB3 allows.
- Survivor 13 (``rtl/mre.sv:126``, the quadrant reset stuck at 1 in the logic of ``expander_enable_d``) held the expander's root gate open when idle. The main bench may not look inside the design, so an extra bench (``[[extra_bench]]`` in ``signoff/mre.common.toml``) runs the workload again with a monitor bound into every ``ICGx2_ASAP7_75t_R`` and fails on any edge of a root gate in the idle phase. It counts for coverage and mutants, not at a release, and gatesim does not run it. Judged by the main bench alone, this mutant still survives.
- Survivor 97 (``rtl/mre_tables.sv:114``, ``finish`` inverted as the condition that clears ``abandon``) still survives. A SymbiYosys proof (``tests/formal/tables_abandon.py``, ABC's PDR engine) runs the table engine and its mutant side by side from reset, each behind its own model of the root clock gate, with free inputs, and shows that no output of ``mre_tables`` differs. It assumes that an APB reset, once asserted, stays asserted for at least 8 clk cycles (the reset synchronizer holds it for at least 6 apb_clk cycles, about 54 clk cycles), and that every table-bus request is answered within 3 clk cycles, as the LAG, storm, resolver and walker units answer. Widening either bound gives a counterexample, which ``tests/test_formal.py`` checks. The proof covers ``mre_tables`` alone, from all zeros, not the whole engine. The branch that sets ``abandon`` is never reached by any run, and by reading the RTL it looks unreachable at the bench's clock ratio; that was not simulated or proved.
