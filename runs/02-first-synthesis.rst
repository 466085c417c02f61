Run 02: first synthesis and the size of the walker
==================================================

The complete RTL was synthesized with ``make synth`` (the synthesis script in ``tools/``, RVT and LVT at the slow corner, registers kept) and taken through floorplan and placement with ``make ci-flow`` at ``WALKER_CONTEXTS`` = 8.

================================ =========== ============
Figure                           8 contexts  12 contexts
================================ =========== ============
Synthesized cells                32,854      33,961
Registers                        8,525       8,787
Cell and macro area (um2)        14,568      14,723
Placed instances, taps included  40,636      not placed
Taps                             4,974
================================ =========== ============

The plan asks for the number of contexts within 6 to 12 that comes nearest 48,000 placed instances. At 8 contexts the placed design had 40,636 instances before the clock tree and hold repair, so even the largest setting leaves the block below the estimate. ``WALKER_CONTEXTS`` was set to 12, which adds about 1,100 cells, and the planned size in the specification was corrected to the measured one.

Placement at 8 contexts gave a worst setup slack of -150 ps at the slow corner with ideal clocks. The worst paths ran from the copy router's staging registers into quadrant 1's per-port counters through a full adder that drove a long wire with a 285 ps slew, which placement's repair had not buffered. The flow's own checks also failed on the supply grid: the four queue register files were cut off from VDD and VSS. Both went to the layout work that followed.
