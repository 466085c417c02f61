# mre_compact: the compact derivative, mre laid out anew on 80% of its area.
# It takes every setting of mre's flow and changes those below.
include $(dir $(DESIGN_CONFIG))config.mk

# Synthesis
# The layout starts from the present RTL's synthesis at 1,111 ps, which
# mre's sign-off also reads.
export SYNTH_NETLIST_FILES = $(MRE_ROOT)/build/mre/synth/mre.v

# Floorplan
# Outline from flow/outline.py with the core below: the largest core of
# height over width near 1.3 whose die, with mre's margins, stays within
# 25,221 um2.
export MRE_OUTLINE_OPTIONS = --core 135.0 176.58 --utilization 0.65 --aspect 1.3
export FOOTPRINT_TCL = $(MRE_ROOT)/flow/compact_pins.tcl
export MACRO_PLACEMENT_TCL = $(MRE_ROOT)/flow/compact_floorplan.tcl
export PDN_TCL = $(MRE_ROOT)/flow/compact_pdn.tcl
# Widths of the logic bands between macro columns and heights of the west
# column's channels, in um, halos included
export MRE_RESOLVER_BAND = 21.5
export MRE_WALKER_BAND = 18.5
export MRE_REQUEST_CHANNEL = 26
export MRE_POLICER_BAND = 18

# Final
# The final timing reports read the parasitics before the constraints, so
# that port budgets count from the register nearest the mean clock arrival
# on the real wiring.
export MRE_SPEF_FIRST = 1

# Placement
# Soft blockages with a density cap along the banks' pin faces in the
# resolver band, made with the floorplan and taken out after detailed
# placement, in um from the die's lower left corner and percent
export MRE_PIN_FACE_SCREENS = 20.88 23.76 23.04 178.08 36.23 10.8 38.39 178.08
export MRE_PIN_FACE_DENSITY = 40
export POST_DETAIL_PLACE_TCL = $(MRE_ROOT)/flow/compact_post_place.tcl

# Spare-cell clusters after the first placement, ahead of the chains, so
# that their flops are stitched in: about 80 clusters by cell density, none
# farther than 11 um from a row point, and at least five beside each
# quadrant's queue file. Bands in um from the die's lower left corner.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MRE_ROOT)/flow/compact_place.tcl
export MRE_SPARE_SITES = $(MRE_BUILD)/spares/sites.txt
export MRE_SPARE_COUNT = 76
export MRE_SPARE_REACH = 11
export MRE_SPARE_BAND_MINIMUM = 5
export MRE_SPARE_BANDS = quadrant_0 110.27 135.6 139.32 180.9 quadrant_1 110.27 91.32 139.32 135.6 \
  quadrant_2 110.27 47.04 139.32 91.32 quadrant_3 110.27 0 139.32 47.04

# Routing
# The repairs after the global route are routed incrementally, which left a
# few edges one track over in the resolver band. The hook routes the
# repaired netlist once more in full.
export POST_GLOBAL_ROUTE_TCL = $(MRE_ROOT)/flow/compact_grt.tcl
