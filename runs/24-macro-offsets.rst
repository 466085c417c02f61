Run 24: planned macro clock offsets, first form
===============================================

The clock tree step gained ``flow/macro_offsets.tcl``, which moves each macro clock pin to a planned offset from its subtree's mean arrival (``flow/macro_offsets_1g.tsv``: node memory +40 ps, queue files +20 ps, the resolver's nine macros 0, each within 20 ps). A pin too late has its macro buffer, or the first repeater ahead of it, moved one tree level up. A pin too early gets BUFx2 delay buffers ahead of its buffer. Timing is repaired again after that.

Every pin landed within its plan (the macro clock slack report at SS, from -11.0 to +27.9 ps), and the macros' spread at SS fell from 165.4 ps in ``mre`` to 26.4 ps. Setup rose to +69.4 ps in the flow's timing, and sign-off passed (``-j 8``, 19 minutes)::

    SIGNOFF PASS mre_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +65.9 ps and hold +9.1 ps. The own checks then failed the layout. The clock report found 21 clock-net pins over the 85 ps clock transition limit at SS::

    Clock transitions: 11955 clock-net pins, worst 101.2 at clkbuf_macro_delay_813529/A, limit 85
      over the limit: clkbuf_0__09601_/Y 89.8
      over the limit: clkbuf_leaf_0__09601_/A 94.7
    clock_report: FAIL, 21 clock-net pins over the clock transition limit of 85

Sign-off's electrical check holds clock pins to the 160 ps data limit only (Umangite-MRE specification, Aims and figures), so it did not see this. Three of the resolver's macro buffers, those of flood bank 0, group 0's bitmap bank and group 0's record bank, had moved up onto the trunk below the resolver's root gate. Two of them came with their repeaters, which stand about 45 um away, and that wire and the added pins slowed the whole trunk and the leaf buffers on it.

The fix in Run 25 is that a buffer never moves onto a root gate's trunk. The macro clock slack check also learnt to pass over a chain of delay buffers and repeaters to the tree net, which this run's layout showed (10 pins were first reported as hanging on a net with no register).
