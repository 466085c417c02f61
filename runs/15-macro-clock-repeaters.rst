Run 15: repeaters to the far macro clock buffers, and the records renewed
=========================================================================

Run 14 left two clock pins over the 85 ps clock transition limit, which neither the timer nor sign-off judged: ``clkbuf_macro_128842/A`` at 92.8 ps and ``clkbuf_macro_138843/A`` at 90.0 ps at SS. The clock tree step hangs each macro clock pin on a buffer of its own beside the macro, fed from the net one level above the tree leaf nearest the pin. For the group column's north macros the nearest resolver leaf was 91.6 um away, so their buffers hung on the first net below the resolver's root buffer and saw the end of a 90 um wire.

The clock tree step now puts a BUFx12 halfway along that wire for every macro buffer more than 45 um from its net's driver, which is 11 of the 19. The own clock report now reads the clock limit from the constraints and checks every pin on the DEF's clock nets against it, since the timer ignores ``set_max_transition -clock_path``::

    Clock transitions: 12161 clock-net pins, worst 63.6 at clkbuf_3_3__f__09599_/A, limit 85
    clock_report: PASS at corner SS (29 s)
    Clock transitions: 12161 clock-net pins, worst 47.9 at clkbuf_2_0__f__09603_/A, limit 85
    clock_report: PASS at corner FF (29 s)

The repeaters also took the resolver's far macros off the tree's upper net, so the tree's spread and the setup repair both came down:

================================= ================ ================
Figure                            Run 14           Run 15
================================= ================ ================
Worst clock-net pin, SS           92.8 ps          63.6 ps
Clock skew (sign-off)             72.5 ps          44.8 ps
clk register spread, own report   78.8 ps          53.2 ps
Setup slack, SS                   +79.8 ps         +87.2 ps
Hold slack, SS and FF             +29.8, +8.7 ps   +30.0, +8.8 ps
Port skew (sign-off, worst mode)  59.1 ps          32.2 ps
Rebuffer cells of setup repair    6,624            5,924
Standard cells before fill        52,003           51,348
Placed cells (sign-off)           46,984           46,329
Cell area                         7,110 um2        7,060 um2
Wire length                       380,336 um       378,424 um
IR drop, VDD and VSS              2.53%, 1.94%     2.53%, 1.94%
Power, workload full load         77.7 mW          77.8 mW
================================= ================ ================

Both revisions were rebuilt (``make final views eco eco-views``, under two minutes) and signed off whole with ``--record``, the base first::

    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and then revision B, on the ECO of this base (no cell added, 57 nets rerouted, setup +87.2 ps)::

    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mre-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on this layout (``make -k checks eco-checks eco-equiv``, six minutes) all passed: no unknown control output after reset on the RTL and the final netlist, no SLVT cell, 51,348 instances before fill, all eight chains shifted with the ``scan_en`` protocol held, idle power at 9.12% of full load, the clock report at SS and FF, and revision B's pins, budgets, cell changes (0 of 51,362), clock wiring (all 1,679 clock nets as before, arrivals within 0.073 ps) and equivalence.
