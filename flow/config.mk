# mre on ASAP7, flat, with 14 SRAM macros
MRE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
MRE_BUILD ?= $(MRE_ROOT)/build/mre
export MRE_ROOT MRE_BUILD

export DESIGN_NAME = mre
export DESIGN_NICKNAME = mre
export PLATFORM = asap7
export NUM_CORES = 8

# Libraries and corners
# RVT gives the flops and clock buffers, LVT serves logic that needs it.
# Both corners read the macros' only (typical) views.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves the clock slew check of the final layout only.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets this list after the design's file, so it is overridden
# here. DFFHQx4 has no scan twin, and flops and latches stay RVT.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
  DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L
export DONT_USE_CELLS

# Synthesis
# The netlist is release 1.0's, kept in the repository; the flow only copies it.
export SYNTH_NETLIST_FILES = $(MRE_BUILD)/base/mre.v
# The flow's constraints are the functional ones with scan_en left free, so
# that shift paths are timed and get hold repair.
export SDC_FILE = $(MRE_ROOT)/flow/flow.sdc
export MRE_FUNC_SDC = $(MRE_ROOT)/constraints/mre_func.sdc

# Floorplan
# Die and core from the synthesized area at 52% utilization (flow/outline.py).
-include $(MRE_BUILD)/floorplan/outline.mk
# Pins are placed by edge in the floorplan; as a footprint script they also
# keep the flow's own pin placer out.
export FOOTPRINT_TCL = $(MRE_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(MRE_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MRE_ROOT)/flow/scan_replace.tcl
export TAPCELL_TCL = $(MRE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(MRE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(MRE_ROOT)/flow/post_pdn.tcl
# Buffers from synthesis are rebuilt by placement and repair anyway.
export REMOVE_ABC_BUFFERS = 1
# Macro keep-out in um, for rows, blockages and the macro placer, and the
# height of the request channel through the flood column
export MACRO_PLACE_HALO = 2 2
export MRE_MACRO_HALO = 2.0
export MRE_REQUEST_CHANNEL = 26
# Instance names that tell the flood banks from the group bitmap banks, and
# the clock gate cell inside mre_clock_gate
export MRE_FLOOD_BANKS = *flood*
export MRE_GROUP_BANKS = *u_bitmap*
export MRE_ROOT_GATES = *.u_icg
# Inputs that feed synchronizers, whose first stages stay out of the chains
export MRE_ASYNC_PORTS = rst_n apb_rst_n

# Routing layers
# Signals use M2 to M7 and the clock M4 to M7; M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Chains are stitched after a first placement, before the timing-driven one.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MRE_ROOT)/flow/scan_stitch.tcl
export MRE_SCAN_CHAINS = $(MRE_BUILD)/scan/chains.json
export POST_DETAIL_PLACE_TCL = $(MRE_ROOT)/flow/post_place.tcl

# Clock tree
# The root gates sit at the die centre and feed up to 480 sinks each, up to
# 110 um away: BUFx12 at the root, x4 to x8 at the leaves. MRE_CTS_OPTIONS
# holds the tool's own skew and slew bounds (tools/tools.mk).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R $(MRE_CTS_OPTIONS)
export PRE_CTS_TCL = $(MRE_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(MRE_ROOT)/flow/post_cts.tcl
export MRE_MACRO_CLOCK_PINS = ^[rw]?clk$$
# A macro clock pin is 25 fF.
export MRE_MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
# A macro buffer farther than this from the driver of its net gets a
# repeater halfway, in um.
export MRE_MACRO_CLOCK_REACH = 45
export MRE_MACRO_CLOCK_REPEATER = BUFx12_ASAP7_75t_R
export MRE_FLOW_SDC = $(MRE_ROOT)/flow/flow.sdc
# Timing is repaired in the hook, once the constraints see the tree.
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 10 ps past each check, both corners at once, so that
# routing and extraction leave it met.
export HOLD_SLACK_MARGIN = 10
# Setup lost about 45 ps from global route to the extracted layout.
export SETUP_SLACK_MARGIN = 30
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(MRE_ROOT)/flow/pre_global_route.tcl

# Final
export PRE_FINAL_REPORT_TCL = $(MRE_ROOT)/flow/pre_final.tcl
# Sign-off's limit on clock pin slew at the typical corner, in ps
export MRE_CLOCK_SLEW_LIMIT = 60
