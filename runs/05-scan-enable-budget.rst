Run 05: scan enable against the clock gates
===========================================

After the first clock tree, setup failed by 176 ps before repair and still by 164 ps after it, with a TNS of -14.3 ns over 93 ends. Every failing end was the test enable (SE) of a clock gate, reached from ``scan_en``.

The flow's constraints leave ``scan_en`` free so that shift paths are timed, with an input delay of 500 ps at the registers' mean clock arrival. A clock gate sees the clock some 300 ps before the registers do (the gates are higher in the tree), so its SE pin had about 500 ps for a tree of 9,000 loads. The APB domain's gates were worse off, since the crossing bound of one core period between ``clk`` and ``apb_clk`` applied to ``scan_en`` as a ``clk`` input.

The tester holds ``scan_en`` steady for several cycles around each capture, so the flow's constraints now give its paths two core cycles: a multicycle of 2 to ``clk`` and a bound of 2,222 ps to ``apb_clk``. Sign-off holds ``scan_en`` constant in both modes, so this only steers the layout.

A first version set the multicycle on every path from ``scan_en``. Once Run 06 took back the crossings' hold exceptions, that moved the hold check of the APB registers' SE pins by an APB period, and hold repair chased a miss of 8.7 ns with about 600 useless buffers. The multicycle now names ``clk`` only.

========================= ============== ============== ==============
Figure (after the tree)   Before         Two cycles     Fixed to clk
========================= ============== ============== ==============
Setup WNS, SS             -163.8 ps      +24.4 ps       +51.2 ps
Setup TNS                 -14,267 ps     0              0
Hold WNS                  +10.0 ps       +10.0 ps       +10.0 ps
Hold buffers              3,237          not kept       3,353
========================= ============== ============== ==============

The middle column comes before Run 04, the last one after Runs 04 and 06 and with the setup margin of 30 ps, so only the failing SE ends compare directly: they are gone in both. Whether the 2,222 ps bound meets the tester's real scan enable timing is not checked here.
