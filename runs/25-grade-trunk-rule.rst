Run 25: macro clock offsets kept off the trunks
===============================================

Run 24's offset step had moved three of the resolver's macro buffers onto the trunk below the resolver's root gate, and the clock report found that trunk over the clock transition limit. In this run ``flow/macro_offsets.tcl`` never moves a buffer onto the net that a root gate's first buffer drives. Flood bank 0 and group 0's bitmap bank then stay on level 2 nets of the resolver's tree, about 35 ps late, and the plan gives them +30 ps within 20 ps, with the reason, since their sides keep over 160 ps there. The step also matched those two names wrongly at first: the database escapes the brackets in ``g_flood\[0\]``, so a name is now compared without its backslashes. The step moved five buffers up and added 24 delay buffers.

The clock report on the routed layout::

    Clock transitions: 11951 clock-net pins, worst 78.9 at clkbuf_leaf_3__09601_/A, limit 85
    clock_report: PASS at corner SS (70 s)
    clock_report: PASS at corner FF (62 s)

and every macro clock pin within its plan, with setup on both sides at SS and hold on both sides at FF above zero::

    macro_clock_slack: PASS at corner SS, 19 macro clock pins of 14 macros
    macro_clock_slack: PASS at corner FF, 19 macro clock pins of 14 macros

``signoff run signoff/mre_1g.toml -j 8 --record`` (24 minutes, with the own checks running beside it)::

    SIGNOFF PASS mre_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make grade-checks`` passed every own check: the four-state reset check on the RTL and the final netlist, SLVT 0.00%, 51,008 instances before fill, scan shift through all eight chains of 1,097 flops, idle power 8.49% of full load at 1 GHz, the clock report at SS and FF, the macro clock slack report with the plan, the floorplan check and the pin comparison (532 pins, no change against base revision 1.1).

===================================== ========== ========== ==========
Figure (sign-off unless named)        Run 23     Run 24     Run 25
===================================== ========== ========== ==========
Setup slack, SS                       +54.3 ps   +65.9 ps   +77.3 ps
Hold slack, FF                        +7.5 ps    +9.1 ps    +7.9 ps
Placed cells                          45,658     not kept   45,866
Power, workload full load             86.1 mW    86.2 mW    86.2 mW
Static IR drop, VDD                   2.81%      not kept   2.81%
Clock skew                            48.5 ps    not kept   32.4 ps
Macro offsets, SS (own report)        -71 to +90 -11 to +28 -3 to +39
Worst clock transition, SS (own)      not run    101.2 ps   78.9 ps
===================================== ========== ========== ==========

By OpenROAD's timer on the final DEF and slow SPEF (``make slack-histogram`` on this layout), the worst setup endpoints at SS are quadrant 0's queue mask pins, +70.0 ps from ``u_copy_router.stage[35]`` over 94.4 um, and no endpoint is below +50 ps. Sign-off reads +77.3 ps by its own method. The resolver's trunk is still the slowest clock net, at 78.9 ps against 85 ps, since four of the resolver's macro buffers hang on it as ``mre``'s rule put them.

The macros were not moved and SLVT was not used, since nothing failed without them.
