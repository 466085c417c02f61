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
