Run 09: macro clock pins and the first sign-off timing
======================================================

The macros' clock pins are taken off their nets before the clock tree, so that they do not get a tree of their own, and are hung on the register tree afterwards. At first each pin went onto the leaf net whose driver was nearest. Sign-off's timing and electrical checks then passed (setup +66 ps at SS, hold +8 ps at FF), but its clock checks failed twice:

- clock pin slew at TT of 120 ps (limit 60) on 42 pins: the bitmap bank's clock at 190 ps, the flood banks' at 130 to 152 ps, and 30 registers of quadrant 1 at 118 ps;
- port registers at SS up to 64.5 ps from the mean clock arrival (limit 55.5 ps, 5% of the period), 66 of 426 over, led by quadrant 2's egress data registers.

A macro clock pin is 25 fF, as much as 50 register clock pins, and the nearest leaf of the resolver's tree was up to 92 um from a bank's pin. Each macro added its pin and a long wire to a leaf that was sized for its registers, which slowed that leaf's edge and made its registers late.

Each macro clock pin now gets a BUFx8 of its own beside the macro, fed from the net one level above the nearest leaf, so the macro's clock stays level with the registers around it and no leaf carries a macro. The flow's final step also reports the worst clock pin slew at the typical corner.

====================================== ========================== ==========================
Sign-off figure                        Leaf nets                  Own buffers
====================================== ========================== ==========================
Clock pin slew, TT (limit 60 ps)       120.2 ps, fail             37.5 ps, pass
Port register skew, SS (limit 55.5 ps) 64.5 ps, fail              15.5 ps, pass
Clock skew                             138.7 ps                   41.4 ps
Mean clock arrival, clk, SS            396.6 ps                   395.4 ps
Setup WNS func SS / TT / FF            +66.1 / +290.7 / +374.2 ps +51.9 / +315.1 / +387.7 ps
Hold WNS func SS / TT / FF             +15.5 / +13.6 / +8.0 ps    +23.8 / +12.9 / +6.9 ps
Shift setup SS, hold FF                +4,610 ps, +8.0 ps         +4,610 ps, +6.9 ps
Hold buffers (tree and global route)   4,598                      3,487
Electrical (slew, capacitance, ports)  pass                       pass
====================================== ========================== ==========================

Both sign-off runs took about 9 minutes (``--only slack,electrical,clocks``). The worst setup path is the copy router's ``stage[75]`` into quadrant 1's counters (Run 07), and the worst hold is a shift path from ``scan_in[3]`` at FF, 6.9 ps. Sign-off notes that paths through the macros are estimates, since their views are typical only. Fanout is not limited by the Liberty or the SDC, so it was not judged.

The layout was then rebuilt from an empty build folder, which gave the same wire length (363,504 um) and the same sign-off figures. Sign-off's layout checks (``--only placement,macros,grid,routing,antenna``, 3 minutes) passed on it: every cell within 12.4 um of a tap, both supply nets joined, no open, short or router marker on 42,775 signal nets, and no signal above M7. The kit has no antenna rules. Sign-off counts 40,924 placed cells at 54.6% of the core.
