# Revision B: the top-level I/O ECO on a signed-off routed database
#
# One set of stages serves both grades. build/mre_revb starts from mre's
# release 1.0 layout, build/mre_1g_revb from the 1 GHz grade's release 1.2
# layout. Each level names its start, its flow settings and its
# constraints below.

ECO_LEVELS = mre_revb mre_1g_revb
ECO_SHIFT_SDC = constraints/mre_shift.sdc
ECO_CORNERS = slow fast

ECO_START_mre_revb = $(CURDIR)/build/mre
ECO_CONFIG_mre_revb = flow/config.mk
ECO_FUNC_SDC_mre_revb = eco/constraints/mre_revb_func.sdc
ECO_FLOW_SDCS_mre_revb = flow/flow.sdc
ECO_SIZE_mre_revb =

ECO_START_mre_1g_revb = $(CURDIR)/build/mre_1g
ECO_CONFIG_mre_1g_revb = flow/mre_1g_revb.mk
ECO_FUNC_SDC_mre_1g_revb = eco/constraints/mre_1g_revb_func.sdc
ECO_FLOW_SDCS_mre_1g_revb = flow/flow_1g.sdc flow/flow.sdc
ECO_SIZE_mre_1g_revb = eco/mre_1g_revb_size.tsv

# Names that the checks and the sign-off targets read
ECO_FUNC_SDC = $(ECO_FUNC_SDC_mre_revb)
ECO_BASE = $(ECO_START_mre_revb)/final
ECO_FINAL = $(CURDIR)/build/mre_revb/final

.PHONY: eco eco-views eco-revb grade-revb grade-revb-views test-eco-checks

eco: $(CURDIR)/build/mre_revb/final/mre.def
eco-views: $(CURDIR)/build/mre_revb/views/mre.lef
# The name that the sign-off target builds for signoff/mre_revb.toml
eco-revb: eco eco-views
grade-revb: $(CURDIR)/build/mre_1g_revb/final/mre.def
grade-revb-views: $(CURDIR)/build/mre_1g_revb/views/mre.lef

# The stages of one level, $(1)
# A stage runs again when the checksums of its inputs change (the stamp
# macro of the top Makefile). Each writes its results under new names and
# renames them at its end, so a stage that fails leaves no half-written
# result, and the next make starts again at that stage. The flow's stages
# run in a work folder of the level's own, on 4 threads, routing on 8.
define eco_level
$(1)_BUILD = $(CURDIR)/build/$(1)
$(1)_WORK = $$($(1)_BUILD)/work
$(1)_FINAL = $$($(1)_BUILD)/final
$(1)_VIEWS = $$($(1)_BUILD)/views
$(1)_STAMPS = $$($(1)_BUILD)/stamps
$(1)_BASE = $$(ECO_START_$(1))/final
$(1)_RESULTS = $$($(1)_BUILD)/orfs/results/asap7/mre/base
$(1)_LOGS = $$($(1)_BUILD)/orfs/logs/asap7/mre/base
$(1)_SDC = $$(ECO_FUNC_SDC_$(1))
$(1)_ORFS = $$(ORFS) DESIGN_CONFIG=$(CURDIR)/$$(ECO_CONFIG_$(1)) MRE_BUILD=$$(ECO_START_$(1)) \
  WORK_HOME=$$($(1)_BUILD)/orfs MRE_FUNC_SDC=$(CURDIR)/$$($(1)_SDC) NUM_CORES=4
$(1)_ROUTE_ORFS = $$($(1)_ORFS) NUM_CORES=8
$(1)_CONFIG_INPUTS = $$(sort flow/config.mk $$(ECO_CONFIG_$(1)))

# Pins: egress link 3 to the south edge, its nets unwired
$$($(1)_STAMPS)/pins.sha: FORCE | $$($(1)_BASE)/mre.def
	@mkdir -p $$($(1)_STAMPS) $$($(1)_WORK)
	$$(call stamp,$$($(1)_BASE)/mre.odb eco/revb_pins.tcl,$$($(1)_ORFS))

$$($(1)_WORK)/1_pins.def: $$($(1)_STAMPS)/pins.sha
	$$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_pins.tcl RUN_LOG_NAME_STEM=eco_1_pins \
	  MRE_ECO_BASE_ODB=$$($(1)_BASE)/mre.odb MRE_ECO_OUT=$$($(1)_WORK) > /dev/null 2>&1 \
	  || { tail -30 $$($(1)_LOGS)/eco_1_pins.log; exit 1; }
	grep -h '^Pins:\|^revb_pins:' $$($(1)_LOGS)/eco_1_pins.log

# Route of the moved pins' nets, clock nets held
$$($(1)_STAMPS)/route.sha: FORCE | $$($(1)_WORK)/1_pins.def
	$$(call stamp,$$($(1)_WORK)/1_pins.def eco/revb_route.tcl eco/splice_nets.py flow/pre_global_route.tcl $$($(1)_CONFIG_INPUTS),$$($(1)_ROUTE_ORFS))

$$($(1)_WORK)/2_route.def: $$($(1)_STAMPS)/route.sha
	$$(call eco_route,$(1),1_pins,2_route)

# Sizing and threshold-voltage swaps of named path cells, and swaps of
# equivalent input pins, where the level lists them
ifneq ($$(ECO_SIZE_$(1)),)
$$($(1)_STAMPS)/size.sha: FORCE | $$($(1)_WORK)/2_route.def
	$$(call stamp,$$($(1)_WORK)/2_route.def $$(ECO_SIZE_$(1)) eco/revb_size.tcl $$($(1)_SDC) $$(ECO_FLOW_SDCS_$(1)) $$($(1)_CONFIG_INPUTS),$$($(1)_ORFS))

$$($(1)_WORK)/2_size.def: $$($(1)_STAMPS)/size.sha
	$$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_size.tcl RUN_LOG_NAME_STEM=eco_2_size \
	  MRE_ECO_IN_DEF=$$($(1)_WORK)/2_route.def MRE_ECO_SIZE=$(CURDIR)/$$(ECO_SIZE_$(1)) MRE_ECO_OUT=$$($(1)_WORK) > /dev/null 2>&1 \
	  || { tail -30 $$($(1)_LOGS)/eco_2_size.log; exit 1; }
	grep -h '^revb_size:' $$($(1)_LOGS)/eco_2_size.log

$$($(1)_STAMPS)/size_route.sha: FORCE | $$($(1)_WORK)/2_size.def
	$$(call stamp,$$($(1)_WORK)/2_size.def $$($(1)_WORK)/2_size.nets eco/revb_route.tcl eco/splice_nets.py flow/pre_global_route.tcl $$($(1)_CONFIG_INPUTS),$$($(1)_ROUTE_ORFS))

$$($(1)_WORK)/2_size_route.def: $$($(1)_STAMPS)/size_route.sha
	$$(if $$(shell cat $$($(1)_WORK)/2_size.nets 2>/dev/null),$$(call eco_route,$(1),2_size,2_size_route),cp $$($(1)_WORK)/2_size.def $$@)

$(1)_REPAIR_IN = 2_size_route
else
$(1)_REPAIR_IN = 2_route
endif

# Timing on the extracted wiring, and data buffers where a path misses
$$($(1)_STAMPS)/repair.sha: FORCE | $$($(1)_WORK)/$$($(1)_REPAIR_IN).def
	$$(call stamp,$$($(1)_WORK)/$$($(1)_REPAIR_IN).def eco/revb_repair.tcl $$($(1)_SDC) $$(ECO_FLOW_SDCS_$(1)) $$($(1)_CONFIG_INPUTS),$$($(1)_ORFS))

$$($(1)_WORK)/3_repair.def: $$($(1)_STAMPS)/repair.sha
	$$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_repair.tcl RUN_LOG_NAME_STEM=eco_3_repair \
	  MRE_ECO_IN_DEF=$$($(1)_WORK)/$$($(1)_REPAIR_IN).def MRE_ECO_OUT=$$($(1)_WORK) > /dev/null 2>&1 \
	  || { tail -30 $$($(1)_LOGS)/eco_3_repair.log; exit 1; }
	grep -h '^revb_repair:' $$($(1)_LOGS)/eco_3_repair.log

# Route of the repair's nets, if it changed any. The recipe is expanded once
# the repair has run, so the list of nets is read then.
$$($(1)_STAMPS)/reroute.sha: FORCE | $$($(1)_WORK)/3_repair.def
	$$(call stamp,$$($(1)_WORK)/3_repair.def $$($(1)_WORK)/3_repair.nets eco/revb_route.tcl eco/splice_nets.py flow/pre_global_route.tcl $$($(1)_CONFIG_INPUTS),$$($(1)_ROUTE_ORFS))

$$($(1)_WORK)/4_route.def: $$($(1)_STAMPS)/reroute.sha
	$$(if $$(shell cat $$($(1)_WORK)/3_repair.nets 2>/dev/null),$$(call eco_route,$(1),3_repair,4_route),cp $$($(1)_WORK)/3_repair.def $$@)

# Final database, netlist, DEF, GDS, SPEF for each corner, timing in each
# mode and corner, and the changed paths before and after
$$($(1)_STAMPS)/final.sha: FORCE | $$($(1)_WORK)/4_route.def
	$$(call stamp,$$($(1)_WORK)/4_route.def eco/revb_finish.tcl eco/revb_paths.tcl $$($(1)_SDC) $$(ECO_SHIFT_SDC) \
	  $$(ECO_FLOW_SDCS_$(1)) flow/pdn.tcl flow/spef.tcl flow/timing.tcl $$($(1)_CONFIG_INPUTS) \
	  $$(foreach corner,$$(ECO_CORNERS),$$($(1)_BASE)/mre_$$(corner).spef),$$($(1)_ORFS))

$$($(1)_FINAL)/mre.def: $$($(1)_STAMPS)/final.sha
	$$(call eco_finish,$(1))

# Hand-off views, as the start's: GDS, LEF abstract, netlist, SPEF, the
# level's functional SDC and the shift SDC, and a Liberty model for each
# corner, from the functional mode in a session of its own
$$($(1)_STAMPS)/views.sha: FORCE | $$($(1)_FINAL)/mre.def
	$$(call stamp,$$(addprefix $$($(1)_FINAL)/,mre.def mre.odb mre.gds mre.v $$(foreach corner,$$(ECO_CORNERS),mre_$$(corner).spef)) \
	  flow/views.tcl $$($(1)_SDC) $$(ECO_SHIFT_SDC),$$($(1)_ORFS))

$$($(1)_VIEWS)/mre.lef: $$($(1)_STAMPS)/views.sha
	$$(call eco_views,$(1))
endef

# Scratch route of the nets without wiring, then the splice: $(1) is the
# level, $(2) the input stem, $(3) the output stem in the work folder, and
# $(2).nets lists the nets that must come out wired.
define eco_route
	$($(1)_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_route.tcl RUN_LOG_NAME_STEM=eco_$(3) \
	  MRE_ECO_IN_DEF=$($(1)_WORK)/$(2).def MRE_ECO_OUT_DEF=$($(1)_WORK)/$(3)_scratch.def > /dev/null 2>&1 \
	  || { tail -30 $($(1)_LOGS)/eco_$(3).log; exit 1; }
	grep -h '^revb_route:' $($(1)_LOGS)/eco_$(3).log
	$(PYTHON) eco/splice_nets.py $($(1)_WORK)/$(2).def $($(1)_WORK)/$(3)_scratch.def $($(1)_WORK)/$(3).new.def \
	  --wanted $($(1)_WORK)/$(2).nets --nets $($(1)_WORK)/$(3).nets
	mv $($(1)_WORK)/$(3).new.def $($(1)_WORK)/$(3).def
endef

define eco_finish
	$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_finish.tcl RUN_LOG_NAME_STEM=eco_5_finish \
	  MRE_ECO_IN_DEF=$($(1)_WORK)/4_route.def > /dev/null 2>&1 || { tail -30 $($(1)_LOGS)/eco_5_finish.log; exit 1; }
	grep -h '^revb_finish:\|^worst slack' $($(1)_LOGS)/eco_5_finish.log
	$($(1)_ORFS) do-gds > $($(1)_LOGS)/6_gds.log 2>&1 || { tail -30 $($(1)_LOGS)/6_gds.log; exit 1; }
	rm -rf $($(1)_FINAL)
	mkdir -p $($(1)_FINAL)
	cp $($(1)_RESULTS)/6_final.odb $($(1)_FINAL)/mre.odb
	cp $($(1)_RESULTS)/6_final.v $($(1)_FINAL)/mre.v
	cp $($(1)_RESULTS)/6_final.sdc $($(1)_FINAL)/mre.sdc
	cp $($(1)_RESULTS)/6_final.gds $($(1)_FINAL)/mre.gds
	for corner in $(ECO_CORNERS); do \
	  $($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spef.tcl RUN_LOG_NAME_STEM=spef_$$corner CORNERS=$$corner \
	    MRE_SPEF=$($(1)_FINAL)/mre_$$corner.spef > /dev/null 2>&1 || { tail -30 $($(1)_LOGS)/spef_$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $($(1)_SDC) || echo $(ECO_SHIFT_SDC)); \
	    $($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner CORNERS=$$corner \
	      MRE_SPEF=$($(1)_FINAL)/mre_$$corner.spef MRE_MODE_SDC=$(CURDIR)/$$sdc \
	      MRE_TIMING_REPORT=$($(1)_FINAL)/timing_$${mode}_$$corner.rpt > /dev/null 2>&1 \
	      || { tail -30 $($(1)_LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -h '^Timing\|^worst slack\|^tns' $($(1)_LOGS)/timing_$${mode}_$$corner.log | paste -sd ' '; \
	  done; \
	  for side in base eco; do \
	    odb=$$([ $$side = base ] && echo $($(1)_BASE)/mre.odb || echo $($(1)_FINAL)/mre.odb); \
	    spef=$$([ $$side = base ] && echo $($(1)_BASE) || echo $($(1)_FINAL))/mre_$$corner.spef; \
	    $($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb_paths.tcl RUN_LOG_NAME_STEM=paths_$${side}_$$corner CORNERS=$$corner \
	      MRE_ECO_PATHS_ODB=$$odb MRE_SPEF=$$spef MRE_MODE_SDC=$(CURDIR)/$($(1)_SDC) \
	      MRE_ECO_PATHS_REPORT=$($(1)_FINAL)/paths_$${side}_$$corner.txt > /dev/null 2>&1 \
	      || { tail -30 $($(1)_LOGS)/paths_$${side}_$$corner.log; exit 1; }; \
	    sed "s/^/$$side /" $($(1)_FINAL)/paths_$${side}_$$corner.txt; \
	  done; \
	done
	$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_func_typ CORNERS=typ \
	  MRE_SPEF=$($(1)_FINAL)/mre_slow.spef MRE_MODE_SDC=$(CURDIR)/$($(1)_SDC) \
	  MRE_TIMING_REPORT=$($(1)_FINAL)/timing_func_typ.rpt > /dev/null 2>&1 || { tail -30 $($(1)_LOGS)/timing_func_typ.log; exit 1; }
	grep -h '^worst clock pin slew' $($(1)_LOGS)/timing_func_typ.log
	cp $($(1)_RESULTS)/6_final.def $@
endef

define eco_views
	rm -rf $($(1)_VIEWS) $($(1)_BUILD)/views_work
	mkdir -p $($(1)_VIEWS) $($(1)_BUILD)/views_work
	cp $($(1)_FINAL)/mre.gds $($(1)_FINAL)/mre.v $(foreach corner,$(ECO_CORNERS),$($(1)_FINAL)/mre_$(corner).spef) $($(1)_VIEWS)/
	cp $($(1)_SDC) $($(1)_VIEWS)/mre_func.sdc
	cp $(ECO_SHIFT_SDC) $($(1)_VIEWS)/mre_shift.sdc
	grep -v '^set_driving_cell' $($(1)_SDC) > $($(1)_BUILD)/views_work/mre_model.sdc
	first=1; for corner in $(ECO_CORNERS); do \
	  $($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    MRE_VIEWS=$($(1)_VIEWS) MRE_MODEL_SDC=$($(1)_BUILD)/views_work/mre_model.sdc MRE_VIEWS_LEF=$$first > /dev/null 2>&1 \
	    || { tail -30 $($(1)_LOGS)/views_$$corner.log; exit 1; }; \
	  first=0; \
	done
	ls $($(1)_VIEWS)
endef

# The stages are made from the top level only. A level's sub-make, which
# runs checks on the finished layouts, sees them as plain files.
ifneq ($(LEVEL),mre_1g)
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))
endif

# Revision B's own checks against the base and the equivalence of its
# netlist are made on the release 1.1 layouts (mk/eco2_checks.mk), since
# revision B's 1.0 netlist no longer matches the RTL. Those of the grade's
# revision B are in mk/grade_revb.mk.

# Every check of revision B must fail on its bad input in tests/cases.
test-eco-checks:
	$(PYTHON) -m pytest -q tests/test_eco_checks.py
