Run 10: layout of the RTL with the LAG tables gated
===================================================

The RTL changed while the layout work went on (the LAG tables and the idle credit stages now stop with the clock). The new netlist has 34,133 cells, 8,787 of them registers (33,961 before). The flow ran on it unchanged, except for global routing: at an adjustment of 0.20 it left one track over on M7 over the resolver channel (x 45.6, y 140.2 um). At 0.15 the congestion report shows no overflow on any layer, the router's estimate puts 0.4% of the die above what detailed routing can fill, and detailed routing ended with no violation.

======================================== ============================
Figure                                   Gated LAG tables
======================================== ============================
Placed, ideal clocks (ci-flow checks)    +73.9 ps setup, -2.4 ps hold
After the tree and repair                +83.9 ps, hold +10.0 ps
Tree latency, skew (clk, SS estimate)    407 to 424 ps, 17.4 ps
Global route overflow (0.20 / 0.15)      1 track / 0
Detailed route violations                0
Wire length                              355,976 um
Standard cells, hold and clock buffers   40,664, 3,109, 1,028
Taps, macros                             5,019, 14
Design area, utilization                 16,367 um2, 55%
======================================== ============================

Sign-off (``--only slack,electrical,clocks``, 12 minutes) passed:

=================== =========== =========== ===========
Mode, figure        SS          TT          FF
=================== =========== =========== ===========
func setup WNS      +101.7 ps   +312.4 ps   +396.3 ps
func hold WNS       +29.6 ps    +14.8 ps    +9.2 ps
shift setup WNS     +4,620.9 ps +4,731.1 ps +4,790.7 ps
shift hold WNS      +29.6 ps    +14.8 ps    +9.2 ps
Port register skew  11.7 ps     13.5 ps     14.5 ps
=================== =========== =========== ===========

Clock pin slew at TT is at most 39.9 ps (limit 60), clock skew 54.5 ps and the mean arrival of ``clk`` 390 ps at SS. Slew and capacitance meet Liberty's limits at every corner, and every switching port has a buffer. The worst setup path still runs from the copy router's ``stage[33]`` into quadrant 0's counters, so the staging registers remain the place to look if the period tightens (Run 07). TNS is 0 in every mode and corner.

Sign-off's layout checks (``placement,macros,grid,routing,antenna``, 3 minutes) and its decks (``drc,lvs``, 6 minutes) passed on the same layout. The DRC deck ran on 68 of the die's 336 windows, and its 41,530 markers all lie in the 16 rules that stock blocks break too, which it does not judge. LVS traced the GDS's metal and vias to every cell pin, with the macros as black boxes.
