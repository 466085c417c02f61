Run 35: the cause of the metal-only revision's clock-arrival shift
==================================================================

The metal-only revision ``mre_compact-metal`` (Run 33) moved 454 clock pins by more than 1 ps against the base at SS, up to 1.727 ps, and 0.771 ps at most at FF. This run reads why, on that revision's own files and before any change for release 1.6: the two final DEF and SPEF files of Run 34's working build, the arrival files of ``make metal-checks`` and a timer session at SS on each layout for the arrival, slew and load at every clock cell (``scripts/clock_drivers.tcl``). ``scripts/clock_coupling.py`` puts them together. It fails on a missing arrival file and on a SPEF line that it cannot read, and it did so once on each.

Cause
-----

No clock net was rewired. Every clock net on the affected paths has exactly its base wiring, and every shift comes from capacitance that new or rerouted signal wires added next to clock wires, most of it two levels above the leaves.

Quadrant 1 holds 366 of the 454 pins, on 31 leaf nets below the quadrant's gated clock ``_09603_``. The shift enters at ``clknet_2_0__f__09603_``, the BUFx8 net that feeds the quadrant's leaf buffers. The new net ``metal_040`` spans a macro, so the route stage let it use every layer, and it runs 9.3 um on M5 on the track next to that net's M5 trunk (48 nm centre to centre). The net's load rises by 0.61 fF, its buffer is 0.57 ps slower, and its output transition 1.3 ps slower, which makes each buffer below it about 0.5 ps slower too. Every leaf buffer input in quadrant 1 is then 1.22 to 1.26 ps late before any leaf net is touched, and leaves with a new neighbour of their own add up to 0.45 ps (``metal_039_n2`` beside the M3 trunk of ``clknet_0__09988_``, 0.53 fF). Quadrant 3 (77 pins on 4 leaves) works the same way one level lower: ``clknet_3_2__f__09607_`` gains 0.46 fF from three base nets that the apply step took up and routed anew on every layer (``_02720_`` and ``_02718_`` on the next M4 track, ``_01853_`` on M6).

The worst pin's path, at SS::

    driver                          cell delay  net                     load      arrival at sinks
    clkbuf_0__09603_ (BUFx12)       +0.002      clknet_0__09603_        +0.005    +0.007
    clkbuf_2_0__f__09603_ (BUFx8)   +0.570      clknet_2_0__f__09603_   +0.613    +0.616
    clkbuf_leaf_0__09603_ (BUFx6f)  +0.490      clknet_leaf_0__09603_   +0.070    +1.121
    clockgate$_381 (ICGx1)          +0.136      _09988_                 +0.015    +1.281
    clkbuf_0__09988_ (BUFx12)       +0.391      clknet_0__09988_        +0.443    +1.727

Coupling added to the clock nets by class of neighbour (fF, SS SPEF): new nets +1.04 on the leaves and +1.14 on the nets above them, base nets routed anew on every layer (the 189 nets of ``3_apply.wide``) +1.27 and +1.02. No other base net changed its wiring. The coupling that counts is always a parallel run on the same layer: about 0.1 fF per um one track away and 0.04 fF per um two tracks away, while crossings on the layers above and below add none that the extraction shows. At SS 1 fF costs about 1.9 ps on a BUFx4 leaf and about 0.9 ps at a mid-tree BUFx8, plus 0.5 ps in each buffer below it.

Why the two trials of Run 33 did not help
-----------------------------------------

The new wires sat at minimum pitch from clock wires even under three times the spacing rule: a held clock net is a special net, and the rule of the nets being routed is not kept against it. Five times the spacing therefore could not move them either, and the rerouted base nets follow the same rules. Holding the changed nets to M2 and M3 puts them on the layers that carry about 40% of the clock wiring (M2 10%, M3 27%, M4 21%, M5 14%, M6 13%, M7 14%), and many quadrant 1 leaves are M2 and M3 only. The trials' files are gone, so these explanations of their figures (1.749 and 1.856 ps) are inferred and were not measured again.

What the base-layer revision does about it
------------------------------------------

``mre_compact-eco`` places its term gates beside the counters that they read and keeps new cells off clock wiring on their pins' layer and the one above, so that new nets are short and start away from the clock. A first attempt to block the two tracks on each side of every clock wire with routing obstructions in the scratch session was tried and not kept: the router counts the held wires of other nets that already run there against the obstructions, and it ended with 98,831 violations. Without it, the revision's first route moved no clock pin by more than 0.681 ps at SS and 0.323 ps at FF (its check after the route, ``4_clocks.txt``), so no keep-out was needed.

That check compares the route with the base as both are extracted from DEF. An extraction of the base's own final DEF read from DEF gave arrivals up to 10 ps apart at SS from those of the final step's extraction of the same wiring, with every net's total capacitance equal to 0.1 aF, so the two kinds of extraction are never mixed in one comparison. The cause of that difference was not looked into.

Not checked
-----------

The FF corner was not run in the timer session, so FF slews and loads are not known; at FF the same nets lead with about 45% of the SS shift. The SPEF's split between ground and coupling capacitance is not reliable for a single neighbour (the same 2.78 um run couples 0 fF in the base and 0.31 fF in the revision), so the conclusions rest on total capacitance. The geometry compares wire centre lines within 0.15 um and leaves widths and vias out. No crosstalk delay analysis was run, as sign-off's timer runs none.
