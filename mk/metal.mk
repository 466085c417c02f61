# Release 1.5: the credit-overflow flags in metal alone on the compact
# derivative's spare cells, as the level mre_compact-metal
#
# The change is a patch to a copy of the RTL, model, testbench and
# interface page. Its synthesis gives the patch's cones, which are mapped
# onto the spare gates and placed on free spares of the signed-off base.
# Only the changed nets are routed, with every other net held, and no cell
# is added, moved, resized or removed.

METAL_BUILD = $(CURDIR)/build/mre_compact_metal
METAL_SOURCE = $(METAL_BUILD)/source
METAL_WORK = $(METAL_BUILD)/work
METAL_FINAL = $(METAL_BUILD)/final
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_START = $(CURDIR)/build/mre_compact/final
METAL_START_SHA = eco/metal_start.sha256
METAL_NETLIST = $(METAL_BUILD)/patched/synth/mre.v
METAL_RESULTS = $(METAL_BUILD)/orfs/results/asap7/mre/base
METAL_LOGS = $(METAL_BUILD)/orfs/logs/asap7/mre/base
METAL_CORNERS = slow fast
METAL_FUNC_SDC = constraints/mre_func.sdc
METAL_SHIFT_SDC = constraints/mre_shift.sdc
# Every session on 4 threads, so that runs repeat
METAL_ORFS = $(ORFS_SESSION) DESIGN_CONFIG=$(CURDIR)/flow/mre_compact.mk WORK_HOME=$(METAL_BUILD)/orfs \
  MRE_BUILD=$(CURDIR)/build/mre_compact MRE_FUNC_SDC=$(CURDIR)/$(METAL_FUNC_SDC) NUM_CORES=4
METAL_PICTURE = $(subst -threads $(LAYOUT_THREADS),-threads 4,$(PICTURE))
METAL_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
# The files that the patch copies, whatever LEVEL the make call has
METAL_SOURCE_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_compact.json"))["files"]))') \
  $(wildcard tb/*.sv tb/*.rst) model/mre_model.py model/test_mre_model.py doc/interface.rst

.PHONY: metal metal-source metal-synth metal-views metal-checks metal-equivalence metal-bench metal-picture

metal: $(METAL_FINAL)/mre.def

.PRECIOUS: $(METAL_STAMPS)/%.sha $(METAL_WORK)/%

define metal_stage
	@mkdir -p $(METAL_STAMPS) $(METAL_WORK)
	$(call stamp,$(1),$(2))
endef

# Patched copy of the sources
$(METAL_STAMPS)/source.sha: FORCE
	$(call metal_stage,eco/credit_overflow.patch eco/apply_patch.sh $(METAL_SOURCE_FILES))

$(METAL_SOURCE)/ok: $(METAL_STAMPS)/source.sha
	sh eco/apply_patch.sh $(CURDIR) $(METAL_SOURCE)
	touch $@

metal-source: $(METAL_SOURCE)/ok

# Synthesis of the patched RTL, as mre's
metal-synth: $(METAL_SOURCE)/ok
	$(METAL_MAKE) LEVEL=mre_compact_metal synth

# Start: the base as signed off, by the checksum kept for it
$(METAL_STAMPS)/start.sha: FORCE | $(METAL_START)/mre.def
	$(call metal_stage,$(METAL_START)/mre.def $(METAL_START_SHA))

$(METAL_WORK)/0_start.ok: $(METAL_STAMPS)/start.sha
	grep ' build/mre_compact/final/mre.def$$' $(METAL_START_SHA) | sha256sum --check --strict
	touch $@

# At LEVEL=mre_compact the base's final DEF is the level's own, and the top
# Makefile's rule makes it. Elsewhere a missing base is made by compact-final,
# the same target that make signoff builds, so that it runs once.
ifneq ($(LEVEL),mre_compact)
$(METAL_START)/mre.def: $(if $(wildcard $(METAL_START)/mre.def),,compact-final) ;
endif

# Patch: the logic that the base's netlist lacks, from the patched synthesis
# with its clock gates under the names of the base's synthesis, which the
# patch finder matches by name
METAL_BASE_SYNTH = $(CURDIR)/build/mre/synth/mre.v
$(METAL_STAMPS)/patch.sha: FORCE | $(METAL_WORK)/0_start.ok metal-synth
	$(call metal_stage,$(METAL_START)/mre.v $(METAL_NETLIST) $(METAL_BASE_SYNTH) eco/find_patch.py eco/clock_gate_names.py)

$(METAL_WORK)/1_patch.json: $(METAL_STAMPS)/patch.sha
	$(PYTHON) eco/clock_gate_names.py $(METAL_NETLIST) $(METAL_BASE_SYNTH) $(METAL_WORK)/1_new.v
	$(PYTHON) eco/find_patch.py --base $(METAL_START)/mre.v --new $(METAL_WORK)/1_new.v --liberty-dir $(LIB_DIR) \
	  --out $@.new --summary $(METAL_WORK)/1_patch.txt
	mv $@.new $@

# Map: the patch's combinational cells onto the spare gates, timed by the
# arrivals of their inputs on the base, then each gate and new register onto
# a free spare near what it connects to
$(METAL_STAMPS)/cone.sha: FORCE | $(METAL_WORK)/1_patch.json
	$(call metal_stage,$(METAL_WORK)/1_patch.json eco/spare_map.py eco/find_patch.py)

$(METAL_WORK)/2_cone.v: $(METAL_STAMPS)/cone.sha
	$(PYTHON) eco/spare_map.py cone --patch $(METAL_WORK)/1_patch.json --liberty-dir $(LIB_DIR) \
	  --out $@.new --ports $(METAL_WORK)/2_cone_ports.json --nets $(METAL_WORK)/2_cone.nets
	mv $@.new $@

$(METAL_STAMPS)/arrivals.sha: FORCE | $(METAL_WORK)/2_cone.v
	$(call metal_stage,$(METAL_WORK)/2_cone.nets $(METAL_START)/mre.def $(METAL_START)/mre_slow.spef \
	  $(METAL_FUNC_SDC) eco/metal_arrivals.tcl eco/eco2_procs.tcl,$(METAL_ORFS))

$(METAL_WORK)/2_arrivals.txt: $(METAL_STAMPS)/arrivals.sha
	$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_arrivals.tcl RUN_LOG_NAME_STEM=metal_2_arrivals CORNERS=slow \
	  MRE_METAL_IN_DEF=$(METAL_START)/mre.def MRE_METAL_NETS=$(METAL_WORK)/2_cone.nets \
	  MRE_METAL_SPEF=$(METAL_START)/mre_slow.spef MRE_METAL_OUT=$@ > /dev/null 2>&1 \
	  || { tail -30 $(METAL_LOGS)/metal_2_arrivals.log; exit 1; }
	grep -h '^metal_arrivals:' $(METAL_LOGS)/metal_2_arrivals.log

$(METAL_STAMPS)/map.sha: FORCE | $(METAL_WORK)/2_arrivals.txt
	$(call metal_stage,$(METAL_WORK)/2_cone.v $(METAL_WORK)/2_arrivals.txt $(METAL_START)/mre.def eco/spare_map.py \
	  eco/find_patch.py tools/spare_map.tcl,$(MAP_TO_SPARES))

$(METAL_WORK)/2_assign.tcl: $(METAL_STAMPS)/map.sha
	$(PYTHON) eco/spare_map.py sdc --ports $(METAL_WORK)/2_cone_ports.json --arrivals $(METAL_WORK)/2_arrivals.txt \
	  --out $(METAL_WORK)/2_cone.sdc
	$(MAP_TO_SPARES) $(METAL_WORK)/2_cone.v cone $(METAL_WORK)/2_mapped.v $(METAL_WORK)/2_cone.sdc \
	  > $(METAL_WORK)/2_mapped.log 2>&1 || { tail -20 $(METAL_WORK)/2_mapped.log; exit 1; }
	$(PYTHON) eco/spare_map.py assign --patch $(METAL_WORK)/1_patch.json --ports $(METAL_WORK)/2_cone_ports.json \
	  --mapped $(METAL_WORK)/2_mapped.v --base-def $(METAL_START)/mre.def --liberty-dir $(LIB_DIR) \
	  --out $(METAL_WORK)/2_assign.json --tcl $@.new > $(METAL_WORK)/2_assign.txt
	grep -v '^spare_map:   ' $(METAL_WORK)/2_assign.txt
	mv $@.new $@

# Apply: the spares and the registers' data pins rewired on the base
$(METAL_STAMPS)/apply.sha: FORCE | $(METAL_WORK)/2_assign.tcl
	$(call metal_stage,$(METAL_WORK)/2_assign.tcl $(METAL_START)/mre.def eco/metal_apply.tcl eco/eco2_procs.tcl,$(METAL_ORFS))

$(METAL_WORK)/3_apply.def: $(METAL_STAMPS)/apply.sha
	$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_apply.tcl RUN_LOG_NAME_STEM=metal_3_apply \
	  MRE_METAL_IN_DEF=$(METAL_START)/mre.def MRE_METAL_ASSIGN=$(METAL_WORK)/2_assign.tcl \
	  MRE_METAL_OUT=$(METAL_WORK)/3_apply > /dev/null 2>&1 || { tail -30 $(METAL_LOGS)/metal_3_apply.log; exit 1; }
	grep -h '^metal_apply:' $(METAL_LOGS)/metal_3_apply.log

# Route: the changed nets in scratch sessions with every other net held,
# spliced into the revision's DEF, as release 1.1's route stage does
$(METAL_STAMPS)/route.sha: FORCE | $(METAL_WORK)/3_apply.def
	$(call metal_stage,$(addprefix $(METAL_WORK)/3_apply.,def nets branches wide) $(ECO2_ROUTE_INPUTS),$(METAL_ORFS))

$(METAL_WORK)/4_route.def: ECO2_WORK = $(METAL_WORK)
$(METAL_WORK)/4_route.def: ECO2_ORFS = $(METAL_ORFS)
$(METAL_WORK)/4_route.def: ECO2_LOGS = $(METAL_LOGS)
$(METAL_WORK)/4_route.def: ECO2_ROUTE_WIDE = MRE_ECO2_WIDE=$(METAL_WORK)/3_apply.wide
$(METAL_WORK)/4_route.def: $(METAL_STAMPS)/route.sha
	$(call eco2_route,3_apply,4_route)

# Finish: route check, supply connections, final database, netlist, DEF and
# GDS, SPEF for each corner, timing in each mode and corner, clock pin slew
# at the typical corner, and the picture
METAL_FINAL_INPUTS = eco/eco2_finish.tcl eco/eco2_procs.tcl flow/spef.tcl flow/timing.tcl flow/mre_compact.mk \
  flow/config.mk flow/flow.sdc flow/picture.tcl flow/picture_views.tcl $(METAL_FUNC_SDC) $(METAL_SHIFT_SDC)
$(METAL_STAMPS)/final.sha: FORCE | $(METAL_WORK)/4_route.def
	$(call metal_stage,$(METAL_WORK)/4_route.def $(METAL_FINAL_INPUTS),$(METAL_ORFS))

$(METAL_FINAL)/mre.def: $(METAL_STAMPS)/final.sha
	$(call revision_finish,$(METAL_ORFS),$(METAL_RESULTS),$(METAL_LOGS),$(METAL_FINAL),$(METAL_WORK)/4_route.def,metal)

# The finish of a revision of the derivative: $(1) the session command,
# $(2) its results and $(3) its logs, $(4) the final folder, $(5) the routed
# DEF, $(6) the log name of the finish step
define revision_finish
	$(1) run RUN_SCRIPT=$(CURDIR)/eco/eco2_finish.tcl RUN_LOG_NAME_STEM=$(6)_5_finish \
	  MRE_ECO2_IN_DEF=$(5) > /dev/null 2>&1 || { tail -30 $(3)/$(6)_5_finish.log; exit 1; }
	grep -h '^eco2_finish:' $(3)/$(6)_5_finish.log
	$(1) do-gds > $(3)/6_gds.log 2>&1 || { tail -30 $(3)/6_gds.log; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)
	cp $(2)/6_final.odb $(4)/mre.odb
	cp $(2)/6_final.v $(4)/mre.v
	cp $(2)/6_final.sdc $(4)/mre.sdc
	cp $(2)/6_final.gds $(4)/mre.gds
	for corner in $(METAL_CORNERS); do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/spef.tcl RUN_LOG_NAME_STEM=spef_$$corner CORNERS=$$corner \
	    MRE_SPEF=$(4)/mre_$$corner.spef > /dev/null 2>&1 || { tail -30 $(3)/spef_$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    sdc=$$([ $$mode = func ] && echo $(METAL_FUNC_SDC) || echo $(METAL_SHIFT_SDC)); \
	    $(1) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner CORNERS=$$corner \
	      MRE_SPEF=$(4)/mre_$$corner.spef MRE_MODE_SDC=$(CURDIR)/$$sdc \
	      MRE_TIMING_REPORT=$(4)/timing_$${mode}_$$corner.rpt > /dev/null 2>&1 \
	      || { tail -30 $(3)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -h '^Timing\|^worst slack\|^tns' $(3)/timing_$${mode}_$$corner.log | paste -sd ' '; \
	  done; \
	done
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_func_typ CORNERS=typ \
	  MRE_SPEF=$(4)/mre_slow.spef MRE_MODE_SDC=$(CURDIR)/$(METAL_FUNC_SDC) \
	  MRE_TIMING_REPORT=$(4)/timing_func_typ.rpt > /dev/null 2>&1 || { tail -30 $(3)/timing_func_typ.log; exit 1; }
	grep -h '^worst clock pin slew' $(3)/timing_func_typ.log
	PLATFORM_DIR=$(PLATFORM_DIR) MRE_PICTURE_DEF=$(2)/6_final.def MRE_PICTURE_STEM=$(4)/mre MRE_PICTURE_ROUTED=1 \
	  $(METAL_PICTURE) flow/picture.tcl > $(4)/picture.log 2>&1 || { tail -20 $(4)/picture.log; exit 1; }
	cp $(2)/6_final.def $@
endef

# Hand-off views, as the base's
$(METAL_STAMPS)/views.sha: FORCE | $(METAL_FINAL)/mre.def
	$(call metal_stage,$(addprefix $(METAL_FINAL)/,mre.def mre.odb mre.gds mre.v $(foreach corner,$(METAL_CORNERS),mre_$(corner).spef)) \
	  $(METAL_FUNC_SDC) $(METAL_SHIFT_SDC) flow/views.tcl,$(METAL_ORFS))

$(METAL_BUILD)/views/mre.lef: $(METAL_STAMPS)/views.sha
	$(call revision_views,$(METAL_ORFS),$(METAL_BUILD),$(METAL_FINAL),$(METAL_LOGS))

# Hand-off views of a revision: $(1) the session command, $(2) its build
# folder, $(3) the final folder, $(4) the logs
define revision_views
	rm -rf $(2)/views $(2)/views_work
	mkdir -p $(2)/views $(2)/views_work
	cp $(3)/mre.gds $(3)/mre.v $(foreach corner,$(METAL_CORNERS),$(3)/mre_$(corner).spef) \
	  $(2)/views/
	cp $(METAL_FUNC_SDC) $(2)/views/mre_func.sdc
	cp $(METAL_SHIFT_SDC) $(2)/views/mre_shift.sdc
	grep -v '^set_driving_cell' $(METAL_FUNC_SDC) > $(2)/views_work/mre_model.sdc
	first=1; for corner in $(METAL_CORNERS); do \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    MRE_VIEWS=$(2)/views MRE_MODEL_SDC=$(2)/views_work/mre_model.sdc MRE_VIEWS_LEF=$$first \
	    > /dev/null 2>&1 || { tail -30 $(4)/views_$$corner.log; exit 1; }; \
	  first=0; \
	done
	ls $(2)/views
endef

metal-views: $(METAL_BUILD)/views/mre.lef

# Own checks of the revision against the base
# No cell added, moved, resized or removed; every clock pin's arrival within
# 1 ps of the base's at SS and FF, with the clock cells where they were; the
# spares used by name and what is left; the layers whose wiring changed,
# with M8, V8 and M9 held to none, from the DEF wiring and from a flat XOR
# of the two GDS files; scan shift through the eight chains,
# which the used spare flops already belong to; four-state reset, SLVT
# share, idle power and the clock report on the revision. Each check runs
# even when another fails, and any failure fails the target.
METAL_CHECKS_BUILD = $(CURDIR)/build/checks-metal
METAL_CHECKS_MAKE = $(METAL_MAKE) LEVEL=mre_compact_metal CHECKS_BUILD=$(METAL_CHECKS_BUILD)

metal-checks: $(METAL_FINAL)/mre.def
	@mkdir -p $(METAL_CHECKS_BUILD); status=0; \
	$(PYTHON) scripts/eco_changes.py $(METAL_START)/mre.def $(METAL_FINAL)/mre.def --limit-pct 0 || status=1; \
	$(PYTHON) scripts/eco_clocks.py --work $(METAL_CHECKS_BUILD)/clocks --platform $(PLATFORM_DIR) \
	  --base-def $(METAL_START)/mre.def --base-sdc $(METAL_FUNC_SDC) \
	  --base-spef $(foreach corner,$(METAL_CORNERS),$(METAL_START)/mre_$(corner).spef) \
	  --eco-def $(METAL_FINAL)/mre.def --eco-sdc $(METAL_FUNC_SDC) \
	  --eco-spef $(foreach corner,$(METAL_CORNERS),$(METAL_FINAL)/mre_$(corner).spef) || status=1; \
	$(PYTHON) scripts/spare_report.py --base $(METAL_START)/mre.def $(METAL_FINAL)/mre.def $(SPARE_BANDS) \
	  --lef-dir $(PLATFORM_DIR)/lef --out $(METAL_CHECKS_BUILD)/spares.rst || status=1; \
	$(PYTHON) scripts/mask_diff.py $(METAL_START)/mre.def $(METAL_FINAL)/mre.def --expect-same M8 V8 M9 \
	  > $(METAL_CHECKS_BUILD)/masks.txt 2>&1 || status=1; cat $(METAL_CHECKS_BUILD)/masks.txt; \
	$(PYTHON_EXE) scripts/gds_xor.py $(METAL_START)/mre.gds $(METAL_FINAL)/mre.gds --expect-same M8 V8 M9 \
	  --out $(METAL_CHECKS_BUILD)/layers.rst || status=1; \
	$(METAL_CHECKS_MAKE) xcheck vt-share scan-shift XCHECK_NETLIST=$(METAL_FINAL)/mre.v VT_DESIGN=$(METAL_FINAL)/mre.def \
	  SCAN_NETLIST=$(METAL_FINAL)/mre.v SCAN_CHAINS=$(CURDIR)/build/mre_compact/scan/chains.json || status=1; \
	$(METAL_CHECKS_MAKE) idle-power POWER_NETLIST=$(METAL_FINAL)/mre.v POWER_CORNER=SS \
	  POWER_SPEF=$(METAL_FINAL)/mre_slow.spef || status=1; \
	$(METAL_CHECKS_MAKE) clock-report CLOCK_DEF=$(METAL_FINAL)/mre.def CLOCK_SPEF_SS=$(METAL_FINAL)/mre_slow.spef \
	  CLOCK_SPEF_FF=$(METAL_FINAL)/mre_fast.spef || status=1; \
	exit $$status

# The revision's netlist against the patched RTL, with the patched
# synthesis's hints. The used spare flops go by their synthesis names in a
# copy of the netlist, which the mapping's assignment gives.
METAL_EQUIV_INPUTS = $(METAL_CHECKS_BUILD)/equiv_inputs
METAL_PATCHED = $(METAL_BUILD)/patched

metal-equivalence: $(METAL_FINAL)/mre.def
	mkdir -p $(METAL_EQUIV_INPUTS)/place $(METAL_EQUIV_INPUTS)/synth
	$(PYTHON) scripts/eco_names.py $(METAL_FINAL)/mre.v $(METAL_EQUIV_INPUTS)/named.v --patch $(METAL_WORK)/2_assign.json
	cmp -s $(METAL_EQUIV_INPUTS)/named.v $(METAL_EQUIV_INPUTS)/place/mre.v \
	  || cp $(METAL_EQUIV_INPUTS)/named.v $(METAL_EQUIV_INPUTS)/place/mre.v
	cmp -s $(METAL_NETLIST) $(METAL_EQUIV_INPUTS)/synth/mre.v || cp $(METAL_NETLIST) $(METAL_EQUIV_INPUTS)/synth/mre.v
	diff -rq $(METAL_PATCHED)/synth/hints $(METAL_EQUIV_INPUTS)/synth/hints > /dev/null 2>&1 \
	  || { rm -rf $(METAL_EQUIV_INPUTS)/synth/hints; cp -r $(METAL_PATCHED)/synth/hints $(METAL_EQUIV_INPUTS)/synth/hints; }
	$(MAKE) --no-print-directory -f tools/tools.mk $(METAL_CHECKS_BUILD)/equiv/pass \
	  MRE_BUILD=$(METAL_EQUIV_INPUTS) EQUIV_DIR=$(METAL_CHECKS_BUILD)/equiv \
	  RTL_FILES="$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_compact_metal.json"))["files"]))')"

# Pictures for the run records: the revision's routed layout, and its
# placement with the used spares marked
metal-picture: $(METAL_FINAL)/mre.def
	cp $(METAL_FINAL)/mre_routing.png runs/mre_compact_metal_layout.png
	$(PYTHON) scripts/spare_picture.py $(METAL_FINAL)/mre.def --base $(METAL_START)/mre.def \
	  --lef-dir $(PLATFORM_DIR)/lef --width 900 --out runs/mre_compact_metal_spares.png
