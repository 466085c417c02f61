# Revision B: the top-level I/O ECO on the base revision's routed database

ECO_BASE = $(MRE_BUILD)/final
ECO_BUILD = $(CURDIR)/build/mre_revb
ECO_WORK = $(ECO_BUILD)/work
ECO_FINAL = $(ECO_BUILD)/final
ECO_VIEWS = $(ECO_BUILD)/views
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_RESULTS = $(ECO_BUILD)/orfs/results/asap7/mre/base
ECO_LOGS = $(ECO_BUILD)/orfs/logs/asap7/mre/base
ECO_FUNC_SDC = eco/constraints/mre_revb_func.sdc
ECO_SHIFT_SDC = constraints/mre_shift.sdc
ECO_CORNERS = slow fast

# The flow's stages in a work folder of their own. The layout constraints
# are flow/flow.sdc on revision B's functional mode. Routing gets 8 threads,
# every other step 4.
ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_BUILD)/orfs MRE_FUNC_SDC=$(CURDIR)/$(ECO_FUNC_SDC) NUM_CORES=4
ECO_ROUTE_ORFS = $(ECO_ORFS) NUM_CORES=8

.PHONY: eco eco-views eco-revb test-eco-checks

eco: $(ECO_FINAL)/mre.def
eco-views: $(ECO_VIEWS)/mre.lef
# The name that the sign-off target builds for signoff/mre_revb.toml
eco-revb: eco eco-views

# A stage runs again when the checksums of its inputs change (the stamp
# macro of the top Makefile). Each writes its results under new names and
# renames them at its end, so a stage that fails leaves no half-written
# result, and the next make starts again at that stage.
define eco_stage
	@mkdir -p $(ECO_STAMPS) $(ECO_WORK)
	$(call stamp,$(1),$(2))
endef

# Scratch route of the nets without wiring, then the splice: $(1) is the
# input stem, $(2) the output stem in the work folder, and $(1).nets lists
# the nets that must come out wired.
define eco_route
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_route.tcl RUN_LOG_NAME_STEM=eco_$(2) \
	  MRE_ECO_IN_DEF=$(ECO_WORK)/$(1).def MRE_ECO_OUT_DEF=$(ECO_WORK)/$(2)_scratch.def > /dev/null 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco_$(2).log; exit 1; }
	grep -h '^revb_route:' $(ECO_LOGS)/eco_$(2).log
	$(PYTHON) eco/splice_nets.py $(ECO_WORK)/$(1).def $(ECO_WORK)/$(2)_scratch.def $(ECO_WORK)/$(2).new.def \
	  --wanted $(ECO_WORK)/$(1).nets --nets $(ECO_WORK)/$(2).nets
	mv $(ECO_WORK)/$(2).new.def $(ECO_WORK)/$(2).def
endef

# Pins: egress link 3 to the south edge, its nets unwired
ECO_PINS_INPUTS = eco/revb_pins.tcl
$(ECO_STAMPS)/pins.sha: FORCE | $(ECO_BASE)/mre.def
	$(call eco_stage,$(ECO_BASE)/mre.odb $(ECO_PINS_INPUTS),$(ECO_ORFS))

$(ECO_WORK)/1_pins.def: $(ECO_STAMPS)/pins.sha
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_pins.tcl RUN_LOG_NAME_STEM=eco_1_pins \
	  MRE_ECO_BASE_ODB=$(ECO_BASE)/mre.odb MRE_ECO_OUT=$(ECO_WORK) > /dev/null 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco_1_pins.log; exit 1; }
	grep -h '^Pins:\|^revb_pins:' $(ECO_LOGS)/eco_1_pins.log

# Route of the moved pins' nets, clock nets held
ECO_ROUTE_INPUTS = eco/revb_route.tcl eco/splice_nets.py flow/pre_global_route.tcl flow/config.mk
$(ECO_STAMPS)/route.sha: FORCE | $(ECO_WORK)/1_pins.def
	$(call eco_stage,$(ECO_WORK)/1_pins.def $(ECO_ROUTE_INPUTS),$(ECO_ROUTE_ORFS))

$(ECO_WORK)/2_route.def: $(ECO_STAMPS)/route.sha
	$(call eco_route,1_pins,2_route)

# Timing on the extracted wiring, and data buffers where a path misses
ECO_REPAIR_INPUTS = eco/revb_repair.tcl $(ECO_FUNC_SDC) flow/flow.sdc flow/config.mk
$(ECO_STAMPS)/repair.sha: FORCE | $(ECO_WORK)/2_route.def
	$(call eco_stage,$(ECO_WORK)/2_route.def $(ECO_REPAIR_INPUTS),$(ECO_ORFS))

$(ECO_WORK)/3_repair.def: $(ECO_STAMPS)/repair.sha
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_repair.tcl RUN_LOG_NAME_STEM=eco_3_repair \
	  MRE_ECO_IN_DEF=$(ECO_WORK)/2_route.def MRE_ECO_OUT=$(ECO_WORK) > /dev/null 2>&1 \
	  || { tail -30 $(ECO_LOGS)/eco_3_repair.log; exit 1; }
	grep -h '^revb_repair:' $(ECO_LOGS)/eco_3_repair.log

# Route of the repair's nets, if it changed any. The recipe is expanded once
# the repair has run, so the list of nets is read then.
$(ECO_STAMPS)/reroute.sha: FORCE | $(ECO_WORK)/3_repair.def
	$(call eco_stage,$(ECO_WORK)/3_repair.def $(ECO_WORK)/3_repair.nets $(ECO_ROUTE_INPUTS),$(ECO_ROUTE_ORFS))

$(ECO_WORK)/4_route.def: $(ECO_STAMPS)/reroute.sha
	$(if $(shell cat $(ECO_WORK)/3_repair.nets 2>/dev/null),$(call eco_route,3_repair,4_route),cp $(ECO_WORK)/3_repair.def $@)

# Final database, netlist, DEF, GDS, SPEF for each corner, timing in each
# mode and corner, and the changed paths before and after
ECO_FINAL_INPUTS = eco/revb_finish.tcl eco/revb_paths.tcl $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) flow/flow.sdc \
  flow/pdn.tcl flow/spef.tcl flow/timing.tcl flow/config.mk
$(ECO_STAMPS)/final.sha: FORCE | $(ECO_WORK)/4_route.def
	$(call eco_stage,$(ECO_WORK)/4_route.def $(ECO_FINAL_INPUTS) $(foreach corner,$(ECO_CORNERS),$(ECO_BASE)/mre_$(corner).spef),$(ECO_ORFS))

$(ECO_FINAL)/mre.def: $(ECO_STAMPS)/final.sha
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_finish.tcl RUN_LOG_NAME_STEM=eco_5_finish \
	  MRE_ECO_IN_DEF=$(ECO_WORK)/4_route.def > /dev/null 2>&1 || { tail -30 $(ECO_LOGS)/eco_5_finish.log; exit 1; }
	grep -h '^revb_finish:\|^worst slack' $(ECO_LOGS)/eco_5_finish.log
	$(ECO_ORFS) do-gds > $(ECO_LOGS)/6_gds.log 2>&1 || { tail -30 $(ECO_LOGS)/6_gds.log; exit 1; }
	rm -rf $(ECO_FINAL)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/mre.odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/mre.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/mre.sdc
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/mre.gds
	for corner in $(ECO_CORNERS); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spef.tcl RUN_LOG_NAME_STEM=spef_$$corner CORNERS=$$corner \
	    MRE_SPEF=$(ECO_FINAL)/mre_$$corner.spef > /dev/null 2>&1 || { tail -30 $(ECO_LOGS)/spef_$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(ECO_FUNC_SDC) || echo $(ECO_SHIFT_SDC)); \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner CORNERS=$$corner \
	      MRE_SPEF=$(ECO_FINAL)/mre_$$corner.spef MRE_MODE_SDC=$(CURDIR)/$$sdc \
	      MRE_TIMING_REPORT=$(ECO_FINAL)/timing_$${mode}_$$corner.rpt > /dev/null 2>&1 \
	      || { tail -30 $(ECO_LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -h '^Timing\|^worst slack\|^tns' $(ECO_LOGS)/timing_$${mode}_$$corner.log | paste -sd ' '; \
	  done; \
	  for side in base eco; do \
	    odb=$$([ $$side = base ] && echo $(ECO_BASE)/mre.odb || echo $(ECO_FINAL)/mre.odb); \
	    spef=$$([ $$side = base ] && echo $(ECO_BASE) || echo $(ECO_FINAL))/mre_$$corner.spef; \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_paths.tcl RUN_LOG_NAME_STEM=paths_$${side}_$$corner CORNERS=$$corner \
	      MRE_ECO_PATHS_ODB=$$odb MRE_SPEF=$$spef MRE_MODE_SDC=$(CURDIR)/$(ECO_FUNC_SDC) \
	      MRE_ECO_PATHS_REPORT=$(ECO_FINAL)/paths_$${side}_$$corner.txt > /dev/null 2>&1 \
	      || { tail -30 $(ECO_LOGS)/paths_$${side}_$$corner.log; exit 1; }; \
	    sed "s/^/$$side /" $(ECO_FINAL)/paths_$${side}_$$corner.txt; \
	  done; \
	done
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_func_typ CORNERS=typ \
	  MRE_SPEF=$(ECO_FINAL)/mre_slow.spef MRE_MODE_SDC=$(CURDIR)/$(ECO_FUNC_SDC) \
	  MRE_TIMING_REPORT=$(ECO_FINAL)/timing_func_typ.rpt > /dev/null 2>&1 || { tail -30 $(ECO_LOGS)/timing_func_typ.log; exit 1; }
	grep -h '^worst clock pin slew' $(ECO_LOGS)/timing_func_typ.log
	cp $(ECO_RESULTS)/6_final.def $@

# Hand-off views of revision B, as the base's: GDS, LEF abstract, netlist,
# SPEF, revision B's functional SDC and the shift SDC, and a Liberty model for
# each corner, from revision B's functional mode in a session of its own
ECO_VIEWS_INPUTS = $(addprefix $(ECO_FINAL)/,mre.def mre.odb mre.gds mre.v $(foreach corner,$(ECO_CORNERS),mre_$(corner).spef)) \
  flow/views.tcl $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC)
$(ECO_STAMPS)/views.sha: FORCE | $(ECO_FINAL)/mre.def
	$(call eco_stage,$(ECO_VIEWS_INPUTS),$(ECO_ORFS))

$(ECO_VIEWS)/mre.lef: $(ECO_STAMPS)/views.sha
	rm -rf $(ECO_VIEWS) $(ECO_BUILD)/views_work
	mkdir -p $(ECO_VIEWS) $(ECO_BUILD)/views_work
	cp $(ECO_FINAL)/mre.gds $(ECO_FINAL)/mre.v $(foreach corner,$(ECO_CORNERS),$(ECO_FINAL)/mre_$(corner).spef) $(ECO_VIEWS)/
	cp $(ECO_FUNC_SDC) $(ECO_VIEWS)/mre_func.sdc
	cp $(ECO_SHIFT_SDC) $(ECO_VIEWS)/mre_shift.sdc
	grep -v '^set_driving_cell' $(ECO_FUNC_SDC) > $(ECO_BUILD)/views_work/mre_model.sdc
	first=1; for corner in $(ECO_CORNERS); do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    MRE_VIEWS=$(ECO_VIEWS) MRE_MODEL_SDC=$(ECO_BUILD)/views_work/mre_model.sdc MRE_VIEWS_LEF=$$first > /dev/null 2>&1 \
	    || { tail -30 $(ECO_LOGS)/views_$$corner.log; exit 1; }; \
	  first=0; \
	done
	ls $(ECO_VIEWS)

# Revision B's own checks against the base and the equivalence of its
# netlist are made on the release 1.1 layouts (mk/eco2_checks.mk), since
# revision B's 1.0 netlist no longer matches the RTL.

# Every check of revision B must fail on its bad input in tests/cases.
test-eco-checks:
	$(PYTHON) -m pytest -q tests/test_eco_checks.py
