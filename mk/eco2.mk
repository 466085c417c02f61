# Release 1.1: the STATUS drop flags patched into both signed-off 1.0 layouts
#
# One set of pattern rules serves both revisions. The stem is the 1.0 build
# folder: build/mre_eco2 starts from build/mre/final, build/mre_revb_eco2
# from build/mre_revb/final.

ECO2_REVISIONS = mre mre_revb
ECO2_FUNC_SDC_mre = constraints/mre_func.sdc
ECO2_FUNC_SDC_mre_revb = eco/constraints/mre_revb_func.sdc
ECO2_SHIFT_SDC = constraints/mre_shift.sdc
ECO2_CORNERS = slow fast
ECO2_START_SHA = eco/eco2_start.sha256
# The 1.0 chain description serves both revisions, since revision B left
# the chains as they were.
ECO2_CHAINS = $(MRE_BUILD)/scan/chains.json
# The new synthesis, which the logic comparison holds against the 1.0 netlist
# Named by its path, since the top Makefile sets NETLIST after the includes
# and a prerequisite is expanded where it is read.
ECO2_NEW_NETLIST ?= $(MRE_BUILD)/synth/mre.v
# Largest arrival change at SS, as the apply step estimates it, that the new
# registers may cause at existing clock pins, in ps, and the share of the
# base's cells that the ECO may add, move or resize, in percent. A leaf with
# a BUFx6f driver, the strongest that clocks registers alone here, takes
# one register for 0.7 to 0.9 ps. The finish step's check holds the measured
# change to 1 ps, and the extracted change came out up to 14% above the
# estimate (1.003 ps on a leaf estimated at 0.878), so the estimate is held
# to 0.8 ps.
ECO2_SHIFT_PS = 0.8
ECO2_CHANGE_PCT = 0.5

# Names within a recipe, from the stem
ECO2_BUILD = $(CURDIR)/build/$*_eco2
ECO2_WORK = $(ECO2_BUILD)/work
ECO2_START = $(CURDIR)/build/$*/final
ECO2_FUNC_SDC = $(ECO2_FUNC_SDC_$*)
ECO2_RESULTS = $(ECO2_BUILD)/orfs/results/asap7/mre/base
ECO2_LOGS = $(ECO2_BUILD)/orfs/logs/asap7/mre/base
ECO2_FINAL = $(ECO2_BUILD)/final
# Every layout step on 4 threads, routing included, so that runs repeat
ECO2_ORFS = $(ORFS) WORK_HOME=$(ECO2_BUILD)/orfs MRE_FUNC_SDC=$(CURDIR)/$(ECO2_FUNC_SDC) NUM_CORES=4
ECO2_PICTURE = $(subst -threads $(LAYOUT_THREADS),-threads 4,$(PICTURE))

.PHONY: eco2 eco2-views
eco2: $(foreach revision,$(ECO2_REVISIONS),$(CURDIR)/build/$(revision)_eco2/final/mre.def)
eco2-views: $(foreach revision,$(ECO2_REVISIONS),$(CURDIR)/build/$(revision)_eco2/views/mre.lef)

# Results of one stage are inputs of the next and stay on disk.
.PRECIOUS: $(CURDIR)/build/%_eco2/stamps/start.sha $(CURDIR)/build/%_eco2/work/0_start.ok \
  $(CURDIR)/build/%_eco2/stamps/patch.sha $(CURDIR)/build/%_eco2/work/1_patch.tcl \
  $(CURDIR)/build/%_eco2/stamps/apply.sha $(CURDIR)/build/%_eco2/work/2_apply.def \
  $(CURDIR)/build/%_eco2/stamps/route.sha $(CURDIR)/build/%_eco2/work/3_route.def \
  $(CURDIR)/build/%_eco2/stamps/repair1.sha $(CURDIR)/build/%_eco2/work/4_repair.def \
  $(CURDIR)/build/%_eco2/stamps/reroute1.sha $(CURDIR)/build/%_eco2/work/5_route.def \
  $(CURDIR)/build/%_eco2/stamps/repair2.sha $(CURDIR)/build/%_eco2/work/6_repair.def \
  $(CURDIR)/build/%_eco2/stamps/reroute2.sha $(CURDIR)/build/%_eco2/work/7_route.def \
  $(CURDIR)/build/%_eco2/stamps/final.sha $(CURDIR)/build/%_eco2/final/mre.def \
  $(CURDIR)/build/%_eco2/stamps/views.sha $(CURDIR)/build/%_eco2/views/mre.lef

# A stage runs again when the checksums of its inputs change (the stamp
# macro of the top Makefile), and writes its results under new names that
# it renames at its end, as revision B's stages do.
define eco2_stage
	@mkdir -p $(@D) $(ECO2_WORK)
	$(call stamp,$(1),$(2))
endef

# Route of the nets in $(1).nets: those without wiring in a scratch session
# with every other net held, then those with wiring to keep, $(1).branches
# (clock leaf nets and 1.0 data nets that gained pins), in a branch session,
# each followed by the splice of its wiring. $(1) is the input stem and $(2)
# the output stem in the work folder.
define eco2_route
	grep -vxF -f $(ECO2_WORK)/$(1).branches $(ECO2_WORK)/$(1).nets > $(ECO2_WORK)/$(2)_data.nets || true
	if [ -s $(ECO2_WORK)/$(2)_data.nets ]; then \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_route.tcl RUN_LOG_NAME_STEM=eco2_$(2)_data \
	    MRE_ECO2_IN_DEF=$(ECO2_WORK)/$(1).def MRE_ECO2_NETS=$(ECO2_WORK)/$(2)_data.nets \
	    MRE_ECO2_OUT_DEF=$(ECO2_WORK)/$(2)_data_scratch.def $(ECO2_ROUTE_WIDE) > /dev/null 2>&1 \
	    || { tail -30 $(ECO2_LOGS)/eco2_$(2)_data.log; exit 1; }; \
	  grep -h '^eco2_route:' $(ECO2_LOGS)/eco2_$(2)_data.log; \
	  $(PYTHON) eco/eco2_splice.py $(ECO2_WORK)/$(1).def $(ECO2_WORK)/$(2)_data_scratch.def $(ECO2_WORK)/$(2)_data.def \
	    --wanted $(ECO2_WORK)/$(2)_data.nets --keep /dev/null --free $(ECO2_WORK)/$(2)_data_scratch.def.free \
	    --nets $(ECO2_WORK)/$(2)_data.spliced || exit 1; \
	else \
	  cp $(ECO2_WORK)/$(1).def $(ECO2_WORK)/$(2)_data.def; : > $(ECO2_WORK)/$(2)_data.spliced; \
	fi
	if [ -s $(ECO2_WORK)/$(1).branches ]; then \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_route.tcl RUN_LOG_NAME_STEM=eco2_$(2)_branches \
	    MRE_ECO2_IN_DEF=$(ECO2_WORK)/$(2)_data.def MRE_ECO2_NETS=$(ECO2_WORK)/$(1).branches \
	    MRE_ECO2_OUT_DEF=$(ECO2_WORK)/$(2)_branches_scratch.def > /dev/null 2>&1 \
	    || { tail -30 $(ECO2_LOGS)/eco2_$(2)_branches.log; exit 1; }; \
	  grep -h '^eco2_route:' $(ECO2_LOGS)/eco2_$(2)_branches.log; \
	  $(PYTHON) eco/eco2_splice.py $(ECO2_WORK)/$(2)_data.def $(ECO2_WORK)/$(2)_branches_scratch.def $(ECO2_WORK)/$(2).new.def \
	    --wanted $(ECO2_WORK)/$(1).branches --keep $(ECO2_WORK)/$(1).branches \
	    --free $(ECO2_WORK)/$(2)_branches_scratch.def.free --nets $(ECO2_WORK)/$(2)_branches.spliced || exit 1; \
	else \
	  cp $(ECO2_WORK)/$(2)_data.def $(ECO2_WORK)/$(2).new.def; : > $(ECO2_WORK)/$(2)_branches.spliced; \
	fi
	sort -u $(ECO2_WORK)/$(2)_data.spliced $(ECO2_WORK)/$(2)_branches.spliced > $(ECO2_WORK)/$(2).nets
	mv $(ECO2_WORK)/$(2).new.def $(ECO2_WORK)/$(2).def
endef

# Start: the 1.0 layout as signed off, by the checksum kept for it
$(CURDIR)/build/%_eco2/stamps/start.sha: FORCE | $(CURDIR)/build/%/final/mre.def
	$(call eco2_stage,$(ECO2_START)/mre.def $(ECO2_START_SHA))

$(CURDIR)/build/%_eco2/work/0_start.ok: $(CURDIR)/build/%_eco2/stamps/start.sha
	grep -q ' build/$*/final/mre.def$$' $(ECO2_START_SHA) || { echo "eco2: no checksum for build/$*/final/mre.def"; exit 1; }
	grep ' build/$*/final/mre.def$$' $(ECO2_START_SHA) | sha256sum --check --strict
	touch $@

# Patch: the logic difference between the new synthesis and the revision's
# 1.0 netlist, as Tcl lists for the apply step with the chains
ECO2_PATCH_INPUTS = eco/eco2_patch.py eco/find_patch.py $(ECO2_NEW_NETLIST)
$(CURDIR)/build/%_eco2/stamps/patch.sha: FORCE | $(CURDIR)/build/%_eco2/work/0_start.ok $(ECO2_NEW_NETLIST)
	$(call eco2_stage,$(ECO2_START)/mre.v $(ECO2_CHAINS) $(ECO2_PATCH_INPUTS),find $(ECO2_NEW_NETLIST))

$(CURDIR)/build/%_eco2/work/1_patch.tcl: $(CURDIR)/build/%_eco2/stamps/patch.sha
	$(PYTHON) eco/find_patch.py --base $(ECO2_START)/mre.v --new $(ECO2_NEW_NETLIST) --liberty-dir $(LIB_DIR) \
	  --out $(ECO2_WORK)/1_patch.json --summary $(ECO2_WORK)/1_patch.txt
	$(PYTHON) eco/eco2_patch.py tcl $(ECO2_WORK)/1_patch.json $(ECO2_CHAINS) $@.new
	mv $@.new $@

# Apply: new cells and nets, clock leaf, scan chain and scan enable, places
# in free sites with every existing cell locked, supply connections
ECO2_APPLY_INPUTS = eco/eco2_apply.tcl eco/eco2_procs.tcl eco/eco2_patch.py flow/scan_procs.tcl flow/pdn.tcl \
  flow/flow.sdc flow/config.mk
$(CURDIR)/build/%_eco2/stamps/apply.sha: FORCE | $(CURDIR)/build/%_eco2/work/1_patch.tcl
	$(call eco2_stage,$(ECO2_WORK)/1_patch.tcl $(ECO2_START)/mre.def $(ECO2_FUNC_SDC) \
	  $(foreach corner,$(ECO2_CORNERS),$(ECO2_START)/mre_$(corner).spef) $(ECO2_APPLY_INPUTS),\
	  $(ECO2_ORFS) $(ECO2_SHIFT_PS) $(ECO2_CHANGE_PCT))

$(CURDIR)/build/%_eco2/work/2_apply.def: $(CURDIR)/build/%_eco2/stamps/apply.sha
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_apply.tcl RUN_LOG_NAME_STEM=eco2_2_apply \
	  MRE_ECO2_IN_DEF=$(ECO2_START)/mre.def MRE_ECO2_PATCH=$(ECO2_WORK)/1_patch.tcl MRE_ECO2_START=$(ECO2_START) \
	  MRE_ECO2_OUT=$(ECO2_WORK) MRE_ECO2_SHIFT_PS=$(ECO2_SHIFT_PS) MRE_ECO2_CHANGE_PCT=$(ECO2_CHANGE_PCT) > /dev/null 2>&1 || { tail -30 $(ECO2_LOGS)/eco2_2_apply.log; exit 1; }
	grep -h '^eco2_apply:' $(ECO2_LOGS)/eco2_2_apply.log
	mkdir -p $(ECO2_BUILD)/scan
	$(PYTHON) eco/eco2_patch.py chains $(ECO2_CHAINS) $(ECO2_WORK)/2_apply.chain $(ECO2_BUILD)/scan/chains.json

# Route: the patch's nets, the clock leaf nets and 1.0 data nets that gained
# pins among them
ECO2_ROUTE_INPUTS = eco/eco2_route.tcl eco/eco2_procs.tcl eco/eco2_splice.py flow/pre_global_route.tcl flow/config.mk
$(CURDIR)/build/%_eco2/stamps/route.sha: FORCE | $(CURDIR)/build/%_eco2/work/2_apply.def
	$(call eco2_stage,$(addprefix $(ECO2_WORK)/2_apply.,def nets branches) $(ECO2_ROUTE_INPUTS),$(ECO2_ORFS))

$(CURDIR)/build/%_eco2/work/3_route.def: $(CURDIR)/build/%_eco2/stamps/route.sha
	$(call eco2_route,2_apply,3_route)

# Repair: timing at both corners on extracted wiring, data buffers where
# the patch broke a path or an electrical limit, then the route of the
# repair's nets. The second round repeats it on the wiring of the first,
# since a net that the first split keeps its old extracted wiring until it
# is routed again. $(1) is the round, $(2) the stem of its input, $(3) its
# own, $(4) the stem of its route.
ECO2_REPAIR_INPUTS = eco/eco2_repair.tcl eco/eco2_procs.tcl flow/flow.sdc flow/config.mk
define eco2_repair_round
$(CURDIR)/build/%_eco2/stamps/repair$(1).sha: FORCE | $(CURDIR)/build/%_eco2/work/$(2).def
	$$(call eco2_stage,$$(ECO2_WORK)/$(2).def $$(ECO2_WORK)/2_apply.nets $$(ECO2_WORK)/2_apply.hold $$(ECO2_FUNC_SDC) $$(ECO2_REPAIR_INPUTS),$$(ECO2_ORFS) $(1))

$(CURDIR)/build/%_eco2/work/$(3).def: $(CURDIR)/build/%_eco2/stamps/repair$(1).sha
	$$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_repair.tcl RUN_LOG_NAME_STEM=eco2_$(3) \
	  MRE_ECO2_IN_DEF=$$(ECO2_WORK)/$(2).def MRE_ECO2_PATCH_NETS=$$(ECO2_WORK)/2_apply.nets MRE_ECO2_HOLD=$$(ECO2_WORK)/2_apply.hold \
	  MRE_ECO2_OUT=$$(ECO2_WORK) MRE_ECO2_STEM=$(3) MRE_ECO2_REPAIR_ROUND=$(1) > /dev/null 2>&1 \
	  || { tail -30 $$(ECO2_LOGS)/eco2_$(3).log; exit 1; }
	grep -h '^eco2_repair:' $$(ECO2_LOGS)/eco2_$(3).log

$(CURDIR)/build/%_eco2/stamps/reroute$(1).sha: FORCE | $(CURDIR)/build/%_eco2/work/$(3).def
	$$(call eco2_stage,$$(addprefix $$(ECO2_WORK)/$(3).,def nets branches) $$(ECO2_ROUTE_INPUTS),$$(ECO2_ORFS))

$(CURDIR)/build/%_eco2/work/$(4).def: $(CURDIR)/build/%_eco2/stamps/reroute$(1).sha
	$$(if $$(shell cat $$(ECO2_WORK)/$(3).nets 2>/dev/null),$$(call eco2_route,$(3),$(4)),cp $$(ECO2_WORK)/$(3).def $$@ && : > $$(ECO2_WORK)/$(4).nets)
endef
$(eval $(call eco2_repair_round,1,3_route,4_repair,5_route))
$(eval $(call eco2_repair_round,2,5_route,6_repair,7_route))

# Finish: route check, fill, supply connections, final database, netlist,
# DEF and GDS, SPEF for each corner, timing in each mode and corner, and the
# checks of the ECO against its start: changed cells, clock arrivals at the
# existing clock pins at SS and FF, and the new registers' clock pins on
# leaf nets of the start
ECO2_FINAL_INPUTS = eco/eco2_finish.tcl eco/eco2_procs.tcl scripts/eco_changes.py scripts/eco_clocks.py \
  scripts/checks_common.py scripts/clock_arrivals.tcl scripts/kit_views.tcl $(ECO2_SHIFT_SDC) flow/flow.sdc \
  flow/pdn.tcl flow/spef.tcl flow/timing.tcl flow/config.mk flow/picture.tcl flow/picture_views.tcl
$(CURDIR)/build/%_eco2/stamps/final.sha: FORCE | $(CURDIR)/build/%_eco2/work/7_route.def
	$(call eco2_stage,$(ECO2_WORK)/7_route.def $(ECO2_WORK)/1_patch.json $(ECO2_WORK)/2_apply.clocks $(ECO2_FUNC_SDC) $(ECO2_FINAL_INPUTS) \
	  $(ECO2_START)/mre.def $(foreach corner,$(ECO2_CORNERS),$(ECO2_START)/mre_$(corner).spef),$(ECO2_ORFS))

$(CURDIR)/build/%_eco2/final/mre.def: $(CURDIR)/build/%_eco2/stamps/final.sha
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2_finish.tcl RUN_LOG_NAME_STEM=eco2_8_finish \
	  MRE_ECO2_IN_DEF=$(ECO2_WORK)/7_route.def > /dev/null 2>&1 || { tail -30 $(ECO2_LOGS)/eco2_8_finish.log; exit 1; }
	grep -h '^eco2_finish:' $(ECO2_LOGS)/eco2_8_finish.log
	$(ECO2_ORFS) do-gds > $(ECO2_LOGS)/6_gds.log 2>&1 || { tail -30 $(ECO2_LOGS)/6_gds.log; exit 1; }
	rm -rf $(ECO2_FINAL)
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_FINAL)/mre.odb
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/mre.v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_FINAL)/mre.sdc
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/mre.gds
	for corner in $(ECO2_CORNERS); do \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spef.tcl RUN_LOG_NAME_STEM=spef_$$corner CORNERS=$$corner \
	    MRE_SPEF=$(ECO2_FINAL)/mre_$$corner.spef > /dev/null 2>&1 || { tail -30 $(ECO2_LOGS)/spef_$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(ECO2_FUNC_SDC) || echo $(ECO2_SHIFT_SDC)); \
	    $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner CORNERS=$$corner \
	      MRE_SPEF=$(ECO2_FINAL)/mre_$$corner.spef MRE_MODE_SDC=$(CURDIR)/$$sdc \
	      MRE_TIMING_REPORT=$(ECO2_FINAL)/timing_$${mode}_$$corner.rpt > /dev/null 2>&1 \
	      || { tail -30 $(ECO2_LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -h '^Timing\|^worst slack\|^tns' $(ECO2_LOGS)/timing_$${mode}_$$corner.log | paste -sd ' '; \
	  done; \
	done
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_func_typ CORNERS=typ \
	  MRE_SPEF=$(ECO2_FINAL)/mre_slow.spef MRE_MODE_SDC=$(CURDIR)/$(ECO2_FUNC_SDC) \
	  MRE_TIMING_REPORT=$(ECO2_FINAL)/timing_func_typ.rpt > /dev/null 2>&1 || { tail -30 $(ECO2_LOGS)/timing_func_typ.log; exit 1; }
	grep -h '^worst clock pin slew' $(ECO2_LOGS)/timing_func_typ.log
	$(PYTHON) scripts/eco_changes.py $(ECO2_START)/mre.def $(ECO2_RESULTS)/6_final.def --patch $(ECO2_WORK)/1_patch.json \
	  --limit-pct $(ECO2_CHANGE_PCT) > $(ECO2_FINAL)/changes.txt 2>&1; status=$$?; cat $(ECO2_FINAL)/changes.txt; exit $$status
	$(PYTHON) scripts/eco_clocks.py --work $(ECO2_BUILD)/clocks --platform $(PLATFORM_DIR) \
	  --base-def $(ECO2_START)/mre.def --base-sdc $(ECO2_FUNC_SDC) \
	  --base-spef $(foreach corner,$(ECO2_CORNERS),$(ECO2_START)/mre_$(corner).spef) \
	  --eco-def $(ECO2_RESULTS)/6_final.def --eco-sdc $(ECO2_FUNC_SDC) \
	  --eco-spef $(foreach corner,$(ECO2_CORNERS),$(ECO2_FINAL)/mre_$(corner).spef) \
	  --new-sinks 'eco2_*' --leaf-nets $(ECO2_WORK)/2_apply.clocks > $(ECO2_FINAL)/clocks.txt 2>&1; \
	  status=$$?; cat $(ECO2_FINAL)/clocks.txt; exit $$status
	PLATFORM_DIR=$(PLATFORM_DIR) MRE_PICTURE_DEF=$(ECO2_RESULTS)/6_final.def MRE_PICTURE_STEM=$(ECO2_FINAL)/mre MRE_PICTURE_ROUTED=1 \
	  $(ECO2_PICTURE) flow/picture.tcl > $(ECO2_FINAL)/picture.log 2>&1 || { tail -20 $(ECO2_FINAL)/picture.log; exit 1; }
	cp $(ECO2_RESULTS)/6_final.def $@

# Hand-off views, as the base's: GDS, LEF abstract, netlist, SPEF, the
# revision's functional SDC and the shift SDC, and a Liberty model for each
# corner from the functional mode in a session of its own
ECO2_VIEWS_INPUTS = flow/views.tcl $(ECO2_SHIFT_SDC)
$(CURDIR)/build/%_eco2/stamps/views.sha: FORCE | $(CURDIR)/build/%_eco2/final/mre.def
	$(call eco2_stage,$(addprefix $(ECO2_FINAL)/,mre.def mre.odb mre.gds mre.v $(foreach corner,$(ECO2_CORNERS),mre_$(corner).spef)) \
	  $(ECO2_FUNC_SDC) $(ECO2_VIEWS_INPUTS),$(ECO2_ORFS))

$(CURDIR)/build/%_eco2/views/mre.lef: $(CURDIR)/build/%_eco2/stamps/views.sha
	rm -rf $(ECO2_BUILD)/views $(ECO2_BUILD)/views_work
	mkdir -p $(ECO2_BUILD)/views $(ECO2_BUILD)/views_work
	cp $(ECO2_FINAL)/mre.gds $(ECO2_FINAL)/mre.v $(foreach corner,$(ECO2_CORNERS),$(ECO2_FINAL)/mre_$(corner).spef) \
	  $(ECO2_BUILD)/views/
	cp $(ECO2_FUNC_SDC) $(ECO2_BUILD)/views/mre_func.sdc
	cp $(ECO2_SHIFT_SDC) $(ECO2_BUILD)/views/mre_shift.sdc
	grep -v '^set_driving_cell' $(ECO2_FUNC_SDC) > $(ECO2_BUILD)/views_work/mre_model.sdc
	first=1; for corner in $(ECO2_CORNERS); do \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    MRE_VIEWS=$(ECO2_BUILD)/views MRE_MODEL_SDC=$(ECO2_BUILD)/views_work/mre_model.sdc MRE_VIEWS_LEF=$$first \
	    > /dev/null 2>&1 || { tail -30 $(ECO2_LOGS)/views_$$corner.log; exit 1; }; \
	  first=0; \
	done
	ls $(ECO2_BUILD)/views
