# mre_1g-revb: revision B's I/O ECO on the 1 GHz grade's routed layout. It
# takes every setting of the grade's flow and changes those below.
include $(dir $(DESIGN_CONFIG))mre_1g.mk

export MRE_FUNC_SDC = $(MRE_ROOT)/eco/constraints/mre_1g_revb_func.sdc
