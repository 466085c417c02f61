Run 04: macro pins off the M4 tracks
====================================

The first global route stopped before routing: the router found no access point for 1,702 macro pins, every signal pin of every macro. Their pins are short M4 stubs on the macro's edge, and the floorplan script snapped each macro to the rows (0.27 um) and sites alone. M4 tracks start at 12 nm with a 48 nm pitch, so a pin lies on a track only when the macro's origin is a multiple of 48 nm, which the rows give only every eighth row (2.16 um).

The floorplan script now moves each macro up by up to seven rows until all its signal pins lie on M4 tracks, and stops with an error if no row does. Every macro moved by at most 2.2 um, the floorplan checks still pass, and the channels keep their widths within a row or two.

=========================== ================ ================
Figure                      Before           After
=========================== ================ ================
Global route                stopped          routed
Overflow (adjustment 0.25)  not routed       1 track on M6
Setup at global route, SS   not reached      +47.6 ps
Hold at global route        not reached      +10.1 ps
Detailed route              not reached      0 violations
=========================== ================ ================

The one track left over lay at the mouth of the request channel (x 36.5, y 110.6 um); Run 08 clears it.
