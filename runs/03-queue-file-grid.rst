Run 03: supply grid of the queue files
======================================

``make ci-flow`` on the full design failed its grid checks for VDD and VSS. The four queue register files (``fakeregfile_128x64``, one in each quadrant slot at x 124 to 133 um) were each an island: the check found four parts of each supply net with a block pin and no cell, cut off from the rest.

A queue file is 8.36 um wide and stands alone. Its macro grid has two M5 straps on the 5.4 um pitch, and the M6 straps between them reach only from x 125.2 to 130.8 um. The core's M7 pair repeats every 10.8 um, and here the nearest VDD strap (x 124.1) and VSS strap (x 122.9 and 133.8) all fall outside that span, so no via joined M6 to M7. The record banks are as narrow, but they stand on top of a wide bank and share its grid.

The queue files now have a grid of their own (``queues`` in the power grid script). It adds M7 straps on a 3.6 um pitch over the macro, so that both nets cross it, and joins them to the M8 straps above, which run across the whole core. The other macros keep the default macro grid.

============================ ============== ==============
Figure (placed, SS, ideal)   Before         After
============================ ============== ==============
grid_VDD, grid_VSS           fail           pass
Worst setup slack            -149.9 ps      -70.8 ps
TNS                          -280.2 ps      -70.8 ps
Worst hold slack             -4.0 ps        -4.9 ps
Design area, utilization     not kept       15,938 um2, 53%
============================ ============== ==============

The fix touches no cell or row, so the change in slack comes from a different placement between the two runs, not from the grid. A first try gave every macro its own M7 straps. That joined them too, but it takes M7 tracks over all 14 macros where only the queue files need them. The drop analysis of the checks was not judged here.
