# mre_1g: the 1 GHz grade of mre, laid out anew on mre's outline and pins.
# It takes every setting of mre's flow and changes those below.
include $(dir $(DESIGN_CONFIG))config.mk

# Synthesis
# The grade's netlist is synthesized from the present RTL at 1 GHz.
export SYNTH_NETLIST_FILES = $(MRE_BUILD)/synth/mre.v
export SDC_FILE = $(MRE_ROOT)/flow/flow_1g.sdc
export MRE_FUNC_SDC = $(MRE_ROOT)/constraints/mre_1g_func.sdc
export MRE_FLOW_SDC = $(MRE_ROOT)/flow/flow_1g.sdc

# Clock tree
# Macro clock pins are moved to the offsets of their plan after mre's tree
# steps, and the delay buffers that make a pin later are of this cell.
export POST_CTS_TCL = $(MRE_ROOT)/flow/post_cts_1g.tcl
export MRE_MACRO_OFFSETS = $(MRE_ROOT)/flow/macro_offsets_1g.tsv
export MRE_MACRO_CLOCK_DELAY = BUFx2_ASAP7_75t_R
