Run 07: the copy router's staging registers and a quadrant region
=================================================================

The plan puts the copy router and the four quadrants in the quadrant band (x 123 to 150 um), quadrant 0 at the north. We measured where placement had put them (placed design, means of the register locations in um):

================================ ========================== ========================
Registers                        Quadrant 0                 Quadrant 3
================================ ========================== ========================
Copy router FIFO (``g_fifo[q]``) x 89.9, y 126.8            x 92.0, y 82.7
Staging register (``stage[q]``)  x 94.9, y 142.7            x 100.5, y 53.6
Quadrant (``g_quad[q]``)         x 108.2, y 198.4           x 113.9, y 9.5
Queue file                       x 125 to 133, y 165 to 198 x 125 to 133, y 11 to 45
================================ ========================== ========================

So the staging registers sit between the FIFOs, which stay near the expander and the walker in the walker band, and their quadrants, 45 to 55 um away from the quadrant's registers and west of the node strip. The quadrants themselves sit north and south of the node memory rather than in the band, and the band east of the queue files is nearly empty (see the placement picture). The worst path of the first routed layout ran from ``stage[75]`` (quadrant 1) round the queue file to its ``wmask_in`` pins, through a string of long-wire buffers.

We tried an inclusive region for each quadrant: its slot of the band, from the queue file's halo to the east edge of the core, holding the quadrant's 369 registers and its staging registers (410 cells each). Other cells could use the region too.

=============================== ============== ==============
Figure                          No regions     Regions
=============================== ============== ==============
Timing-driven placement, WNS    +49 ps         -70 ps
Setup before repair at the tree -26.5 ps       -349.7 ps
Setup after repair at the tree  +51.2 ps       +42.2 ps
Hold buffers at the tree        3,353          3,796
Global route overflow           1 track        21,285 tracks
Die area above capacity         0%             12.4%
Global route wire length        455,294 um     778,104 um
=============================== ============== ==============

The wire length without regions is Run 04's, the other figures of that column are from the same floorplan as the regions. The registers pulled their unnamed logic into the narrow strip east of the queue files, and every connection to the release unit, the tables and the copy router's FIFOs had to cross the node strip or squeeze past the queue files. The regions were dropped, and placement is left unguided. Timing closes without them: the worst setup path at sign-off still runs from ``stage[75]`` into quadrant 1, with +52 ps (Run 09). A guide for the staging registers alone was not tried, because with the quadrants outside the band it would move them away from their loads.
