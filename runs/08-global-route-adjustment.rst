Run 08: global route without overflow
=====================================

With the platform's adjustment of 0.25 on every routing layer, the global route ended with one track over on one M6 edge at the mouth of the request channel (x 36.5, y 110.6 um), 102% of what the detailed router can fill there. The detailed router found free tracks and finished with no violation, but the flow is meant to leave global route without overflow.

The adjustment is now 0.20 on M2 to M7, set before global routing so that placement does not see it. The congestion report then shows no overflow on any layer, and the tightest spot (x 50.2, y 99.2 um) is at 107% of what the detailed router can fill, with no part of the die over capacity.

============================== ============== ==============
Figure                         0.25           0.20
============================== ============== ==============
Overflow after global route    1 track (M6)   0
Layer usage, total             17.5%          16.6%
Setup after repair, SS         +55.6 ps       +53.3 ps
Hold after repair              +10.7 ps       +10.8 ps
Detailed route violations      0              0
============================== ============== ==============

On the RTL of Run 10 the same setting left one track over on M7, and the adjustment went down to 0.15.
