Run 12: the first whole sign-off, and static IR drop
====================================================

The whole sign-off (``signoff run signoff/mre.toml --record``, sign-off 1.6d, 14.5 minutes) ran on the layout of Run 10. It passed 27 checks and failed one, ``ir``. The figures it recorded are in ``runs/signoff.csv``.

::

    FAIL  ir           0 of 2 items passed, 864 s
            fail drop/VDD: 15.946 % (at most 3), 112 mV at u_resolver.u_isolation.u_macro (54.4, 104.64)
            fail drop/VSS: 3.9689 % (at most 3), 27.8 mV at u_resolver.u_isolation.u_macro (54.4, 104.64)

The worst points in ``ir/VDD.voltage.csv`` were the isolation register file (0.588 V of 0.7 V), then the four queue files (0.664 to 0.675 V), then standard cells round the group column's channel (0.676 V). The isolation file is 8.4 um wide, narrower than the 10.8 um pitch of the core's M7 pairs, and it sat between two VDD straps, so its own M6 straps reached VDD only through the thin M5 straps of the core. The queue files already had M7 straps of their own joined to M8, but only two M5 straps crossed each file's M4 supply rails.

The register files now share one macro grid, with M5 straps at 1.08 um and M7 straps joined to M8. On a trial build (``make final`` into a folder of its own, then ``--only power,ir,grid,routing``) that gave:

============================== =============== ================ ===================
Rail                           Run 10 layout   Register grid    M8 at 10.8 um too
============================== =============== ================ ===================
VDD worst drop                 15.9%           4.58%            within 3% (pass)
VSS worst drop                 3.97%           within 3%        within 3% (pass)
Worst place                    isolation file  queue file 0     
============================== =============== ================ ===================

The remaining 4.6% sat at queue file 0 in the north-east corner, whose current rose to the feed points through one M8 pair. M8 now runs at half the M9 pitch (10.8 um); M9 keeps 21.6 um, which the feed points in ``signoff/mre.toml`` follow. Both rails then passed, with grid and routing still clean and setup at +69.5 ps at SS in the flow's own report. The sign-off run that checks the rebuilt layout as a whole is Run 13.

The feed points themselves are an assumption: the chip's bump map is not fixed, and ``signoff/mre.toml`` states the array that stands in for it (16 um pads at a 43.2 um pitch on the M9 straps, the two rails alternating). The drop inside the chip's own grid comes on top of the block's.
