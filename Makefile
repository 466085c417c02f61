# mre: synthesis, layout from floorplan to GDS, hand-off views and checks

# Levels
# mre is the release 1.0 layout, which the ECOs of later releases patch.
# mre_1g is the 1 GHz grade, laid out anew from the present RTL on mre's
# outline and pins: make grade-TARGET runs TARGET for it. mre_compact is the
# compact derivative, the present RTL's synthesis laid out anew on 80% of
# mre's area: make compact-TARGET runs TARGET for it.
LEVEL ?= mre
ifeq ($(LEVEL),mre_1g)
DESIGN_JSON = design_1g.json
MRE_BUILD := $(CURDIR)/build/mre_1g
FLOW_CONFIG = flow/mre_1g.mk
FLOW_SDC = flow/flow_1g.sdc
FUNC_SDC = constraints/mre_1g_func.sdc
LEVEL_CONFIG = signoff/mre_1g.toml
# Files of mre's flow that the grade's own include
LEVEL_INPUTS = flow/config.mk flow/flow.sdc
LEVEL_CTS_INPUTS = flow/post_cts_1g.tcl flow/macro_offsets.tcl flow/macro_offsets_1g.tsv
else ifeq ($(LEVEL),mre_compact)
DESIGN_JSON = design_compact.json
MRE_BUILD := $(CURDIR)/build/mre_compact
FLOW_CONFIG = flow/mre_compact.mk
FLOW_SDC = flow/flow.sdc
FUNC_SDC = constraints/mre_func.sdc
LEVEL_CONFIG = signoff/mre_compact.toml
LEVEL_INPUTS = flow/config.mk flow/compact_pins.tcl flow/compact_floorplan.tcl flow/compact_pdn.tcl \
  flow/compact_place.tcl flow/spares.tcl flow/spare_sites.py flow/compact_grt.tcl flow/compact_post_place.tcl
LEVEL_CTS_INPUTS =
OUTLINE_OPTIONS := $(shell sed -n 's/^export MRE_OUTLINE_OPTIONS = //p' $(FLOW_CONFIG))
CHECK_FLOORPLAN_OPTIONS = --utilization 65 --aspect 1.3 --max-die-area 25221
else ifeq ($(LEVEL),mre_compact_metal)
# The metal-only revision of the derivative: only its synthesis of the
# patched RTL runs as a level of its own (mk/metal.mk).
DESIGN_JSON = design_compact_metal.json
MRE_BUILD := $(CURDIR)/build/mre_compact_metal/patched
FLOW_CONFIG = flow/mre_compact.mk
FLOW_SDC = flow/flow.sdc
FUNC_SDC = constraints/mre_func.sdc
LEVEL_CONFIG = signoff/mre_compact_metal.toml
LEVEL_INPUTS =
LEVEL_CTS_INPUTS =
else
DESIGN_JSON ?= design.json
MRE_BUILD := $(CURDIR)/build/mre
FLOW_CONFIG = flow/config.mk
FLOW_SDC = flow/flow.sdc
FUNC_SDC = constraints/mre_func.sdc
LEVEL_CONFIG = signoff/mre.toml
LEVEL_INPUTS =
LEVEL_CTS_INPUTS =
endif
SHIFT_SDC = constraints/mre_shift.sdc
PYTHON ?= python3
# The machine's Python with the layout module, for the GDS comparison
PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

include tools/tools.mk
include mk/ci.mk
include mk/checks.mk
include mk/eco.mk
include mk/eco2.mk
include mk/eco2_checks.mk
include mk/signoff.mk
include mk/grade.mk
include mk/grade_revb.mk
include mk/compact.mk
include mk/metal.mk
include mk/revision.mk
include mk/histogram.mk

RESULTS = $(MRE_BUILD)/orfs/results/asap7/mre/base
LOGS = $(MRE_BUILD)/orfs/logs/asap7/mre/base
REPORTS = $(MRE_BUILD)/orfs/reports/asap7/mre/base
STAMPS = $(MRE_BUILD)/stamps
NETLIST = $(MRE_BUILD)/synth/mre.v
BASE_NETLIST = $(MRE_BUILD)/base/mre.v
FLOORPLAN_DB = $(RESULTS)/2_floorplan.odb
PLACE_DB = $(RESULTS)/3_place.odb
CTS_DB = $(RESULTS)/4_cts.odb
GRT_DB = $(RESULTS)/5_1_grt.odb
ROUTE_DB = $(RESULTS)/5_route.odb
FINAL = $(MRE_BUILD)/final
VIEWS = $(MRE_BUILD)/views
CORNER_NAMES = slow fast
MODE_NAMES = func shift
STAGE_LOGS = 2_1_floorplan.log 2_2_floorplan_macro.log 2_3_floorplan_tapcell.log 2_4_floorplan_pdn.log \
  3_1_place_gp_skip_io.log 3_2_place_iop.log 3_3_place_gp.log 3_4_place_resized.log 3_5_place_dp.log checks.log

.PHONY: synth floorplan place cts grt route final views ci-flow early equivalence check-floorplan test-check-floorplan picture pin-list FORCE
FORCE:

# Stage stamps
# A stamp holds the checksums of a stage's inputs (files in $(1), with the
# database and constraints of the stage before, command in $(2)) and is
# rewritten only when they change, so a stage runs again when the content of
# its inputs changes, never for their dates alone. Every make that reaches a
# stage runs its stamp recipe, and makes of one level can run side by side
# (make -j, the own checks of make signoff). Each recipe therefore writes a
# file of its own and renames it over the stamp in one step.
define stamp
	@mkdir -p $(STAMPS)
	@new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH))

$(NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(MRE_BUILD)/synth
	$(SYNTH) $(DESIGN_JSON) $(MRE_BUILD)/synth > $(MRE_BUILD)/synth/synth.log 2>&1 || { tail -20 $(MRE_BUILD)/synth/synth.log; exit 1; }
	grep -v '^ ' $(MRE_BUILD)/synth/synth.log | tail -12

synth: $(NETLIST)

# Netlist of the layout
# Both revisions keep their release 1.0 layouts, which later releases patch.
# The flow lays out the 1.0 netlist kept in release/1.0, and the present
# RTL's synthesis only feeds the ECO and the comparisons. The grade lays out
# its own synthesis.
BASE_NETLIST_KEPT = release/1.0/mre.v
$(BASE_NETLIST): $(BASE_NETLIST_KEPT) release/1.0/SHA256SUMS
	mkdir -p $(dir $@)
	cd release/1.0 && sha256sum --quiet -c SHA256SUMS
	cp $(BASE_NETLIST_KEPT) $@

ifeq ($(LEVEL),mre_1g)
LAYOUT_NETLIST = $(NETLIST)
else ifeq ($(LEVEL),mre_compact)
LAYOUT_NETLIST = $(CURDIR)/build/mre/synth/mre.v
$(LAYOUT_NETLIST): FORCE
	$(MAKE) --no-print-directory LEVEL=mre synth
else
LAYOUT_NETLIST = $(BASE_NETLIST)
endif

# Floorplan: outline, pins, scan flops, macros, taps, grid, root clock gates
FLOORPLAN_INPUTS = $(FLOW_CONFIG) $(FLOW_SDC) $(FUNC_SDC) flow/outline.py flow/pins.tcl flow/pin_procs.tcl \
  flow/macro_procs.tcl flow/scan_replace.tcl flow/scan_procs.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_procs.tcl flow/post_pdn.tcl $(LEVEL_INPUTS)
$(STAMPS)/floorplan.sha: FORCE | $(LAYOUT_NETLIST)
	$(call stamp,$(LAYOUT_NETLIST) $(FLOORPLAN_INPUTS),$(ORFS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	mkdir -p $(MRE_BUILD)/floorplan
	$(PYTHON) flow/outline.py $(LAYOUT_NETLIST) --platform $(PLATFORM_DIR) \
	  --mk $(MRE_BUILD)/floorplan/outline.mk --json $(MRE_BUILD)/floorplan/outline.json $(OUTLINE_OPTIONS)
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan

floorplan: $(FLOORPLAN_DB)

# Placement: first placement and scan stitching, timing-driven global
# placement, repair and detailed placement
PLACE_INPUTS = $(FLOW_CONFIG) flow/scan_stitch.tcl flow/scan_procs.tcl flow/post_place.tcl $(LEVEL_INPUTS)
$(STAMPS)/place.sha: FORCE | $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) $(RESULTS)/2_floorplan.sdc $(PLACE_INPUTS),$(ORFS))

$(PLACE_DB): $(STAMPS)/place.sha
	$(ORFS) do-place

place: $(PLACE_DB)

# Clock tree: macro clock pins on the register tree, then setup and hold
# repair against the constraints read again
CTS_INPUTS = $(FLOW_CONFIG) $(FLOW_SDC) $(FUNC_SDC) flow/pre_cts.tcl flow/post_cts.tcl $(LEVEL_INPUTS) $(LEVEL_CTS_INPUTS)
$(STAMPS)/cts.sha: FORCE | $(PLACE_DB)
	$(call stamp,$(PLACE_DB) $(RESULTS)/3_place.sdc $(CTS_INPUTS),$(ORFS))

$(CTS_DB): $(STAMPS)/cts.sha
	$(ORFS) do-cts > /dev/null 2>&1 || { tail -30 $(LOGS)/4_1_cts.log; exit 1; }
	grep -h '^worst slack\|^tns' $(LOGS)/4_1_cts.log | tail -3

cts: $(CTS_DB)

# Global route, with timing repair on its parasitics
GRT_INPUTS = $(FLOW_CONFIG) flow/pre_global_route.tcl $(LEVEL_INPUTS)
$(STAMPS)/grt.sha: FORCE | $(CTS_DB)
	$(call stamp,$(CTS_DB) $(RESULTS)/4_cts.sdc $(GRT_INPUTS),$(ORFS))

$(GRT_DB): $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt > /dev/null 2>&1 || { tail -30 $(LOGS)/5_1_grt.log; exit 1; }
	grep -h '^Total \|GRT-9011' $(LOGS)/5_1_grt.log | head -2

grt: $(GRT_DB)

# Detailed route and fill cells, each stage saved
ROUTE_INPUTS = $(FLOW_CONFIG) $(LEVEL_INPUTS)
$(STAMPS)/route.sha: FORCE | $(GRT_DB)
	$(call stamp,$(GRT_DB) $(RESULTS)/5_1_grt.sdc $(ROUTE_INPUTS),$(ORFS))

$(ROUTE_DB): $(STAMPS)/route.sha
	for target in do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; do \
	  $(ORFS) $$target > /dev/null 2>&1 || { tail -30 $(LOGS)/5_2_route.log; exit 1; }; \
	done
	grep -h 'Number of violations\|Total wire length =' $(LOGS)/5_2_route.log | tail -2

route: $(ROUTE_DB)

# Final database, netlist, DEF, GDS, SPEF for each corner, timing in each
# mode and corner, clock pin slew at the typical corner, and pictures
FINAL_INPUTS = $(FLOW_CONFIG) flow/pre_final.tcl flow/spef.tcl flow/timing.tcl $(FUNC_SDC) \
  $(SHIFT_SDC) flow/picture.tcl flow/picture_views.tcl $(LEVEL_INPUTS)
$(STAMPS)/final.sha: FORCE | $(ROUTE_DB)
	$(call stamp,$(ROUTE_DB) $(RESULTS)/5_route.sdc $(FINAL_INPUTS),$(ORFS))

$(FINAL)/mre.def: $(STAMPS)/final.sha
	$(ORFS) do-finish > /dev/null 2>&1 || { tail -30 $(LOGS)/6_report.log; exit 1; }
	$(ORFS) do-gds > $(LOGS)/6_gds.log 2>&1 || { tail -30 $(LOGS)/6_gds.log; exit 1; }
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.odb $(FINAL)/mre.odb
	cp $(RESULTS)/6_final.v $(FINAL)/mre.v
	cp $(RESULTS)/6_final.sdc $(FINAL)/mre.sdc
	cp $(RESULTS)/6_final.gds $(FINAL)/mre.gds
	for corner in $(CORNER_NAMES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spef.tcl RUN_LOG_NAME_STEM=spef_$$corner CORNERS=$$corner \
	    MRE_SPEF=$(FINAL)/mre_$$corner.spef > /dev/null 2>&1 || { tail -30 $(LOGS)/spef_$$corner.log; exit 1; }; \
	  for mode in $(MODE_NAMES); do \
	    sdc=$(FUNC_SDC); [ $$mode = func ] || sdc=$(SHIFT_SDC); \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner CORNERS=$$corner \
	      MRE_SPEF=$(FINAL)/mre_$$corner.spef MRE_MODE_SDC=$(CURDIR)/$$sdc \
	      MRE_TIMING_REPORT=$(FINAL)/timing_$${mode}_$$corner.rpt > /dev/null 2>&1 \
	      || { tail -30 $(LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	    grep -h '^Timing\|^worst slack\|^tns' $(LOGS)/timing_$${mode}_$$corner.log | paste -sd ' '; \
	  done; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_func_typ CORNERS=typ \
	  MRE_SPEF=$(FINAL)/mre_slow.spef MRE_MODE_SDC=$(CURDIR)/$(FUNC_SDC) \
	  MRE_TIMING_REPORT=$(FINAL)/timing_func_typ.rpt > /dev/null 2>&1 || { tail -30 $(LOGS)/timing_func_typ.log; exit 1; }
	grep -h '^worst clock pin slew' $(LOGS)/timing_func_typ.log
	PLATFORM_DIR=$(PLATFORM_DIR) MRE_PICTURE_DEF=$(RESULTS)/6_final.def MRE_PICTURE_STEM=$(FINAL)/mre MRE_PICTURE_ROUTED=1 \
	  $(PICTURE) flow/picture.tcl > $(FINAL)/picture.log 2>&1 || { tail -20 $(FINAL)/picture.log; exit 1; }
	cp $(RESULTS)/6_final.def $@

final: $(FINAL)/mre.def

# Hand-off views: GDS, LEF abstract, netlist, SPEF for each corner, the
# signed-off SDC of each mode, and a Liberty model for each corner, written
# from the functional mode in a session of its own.
VIEWS_INPUTS = flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC)
$(VIEWS)/mre.lef: $(FINAL)/mre.def $(VIEWS_INPUTS)
	rm -rf $(VIEWS) $(MRE_BUILD)/views_work
	mkdir -p $(VIEWS) $(MRE_BUILD)/views_work
	cp $(FINAL)/mre.gds $(FINAL)/mre.v $(foreach corner,$(CORNER_NAMES),$(FINAL)/mre_$(corner).spef) $(VIEWS)/
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(MRE_BUILD)/views_work/mre_model.sdc
	first=1; for corner in $(CORNER_NAMES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    MRE_VIEWS=$(VIEWS) MRE_MODEL_SDC=$(MRE_BUILD)/views_work/mre_model.sdc MRE_VIEWS_LEF=$$first > /dev/null 2>&1 \
	    || { tail -30 $(LOGS)/views_$$corner.log; exit 1; }; \
	  first=0; \
	done
	ls $(VIEWS)

views: $(VIEWS)/mre.lef

# Picture of the placement
# Pictures of the placement and its congestion, with a trial global route
picture: $(MRE_BUILD)/place/mre_placement.png
$(MRE_BUILD)/place/mre_placement.png: $(PLACE_DB) flow/picture.tcl flow/picture_views.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) MRE_PICTURE_DEF=$(MRE_BUILD)/place/mre.def MRE_PICTURE_STEM=$(MRE_BUILD)/place/mre MRE_GLOBAL_ROUTE=1 \
	  $(PICTURE) flow/picture.tcl > $(MRE_BUILD)/place/picture.log 2>&1 || { tail -20 $(MRE_BUILD)/place/picture.log; exit 1; }
	grep -A12 'Final congestion report' $(MRE_BUILD)/place/picture.log || true

# CI flow: synthesis through placement, then the checks. Any message of
# the fault list in the logs fails it, as does a failing check.
ci-flow: $(PLACE_DB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/checks.log; exit 1; }
	grep -h '^Check\|^worst slack\|^tns' $(LOGS)/checks.log
	@faults=$$(grep -v '^#' $(LAYOUT_LOG_FAULTS) | grep -v '^$$' | grep -Ehf - $(addprefix $(LOGS)/,$(STAGE_LOGS)) | sort | uniq -c); \
	  if [ -n "$$faults" ]; then echo "$$faults"; echo "ci-flow: faults in the logs"; exit 1; fi
	$(PYTHON) scripts/check_floorplan.py --def $(MRE_BUILD)/place/mre.def --floorplan-def $(MRE_BUILD)/floorplan/mre.def \
	  --outline $(MRE_BUILD)/floorplan/outline.json --config flow/config.mk --chains $(MRE_BUILD)/scan/chains.json \
	  $(CHECK_FLOORPLAN_OPTIONS)
	@echo "ci-flow: passed"

# Early sign-off on the placed DEF
early: $(PLACE_DB)
	signoff run $(LEVEL_CONFIG) --early $(MRE_BUILD)/place/mre.def

# Equivalence of the synthesized netlist with the RTL: the rule of
# tools/tools.mk, with the synthesized netlist where it takes the placed one.
# The placed netlist is release 1.0's; the netlists of the present release
# come from the ECO and are proved by its own targets. Inputs are copied
# only when their content changes, so the proof is not redone for nothing.
SYNTH_EQUIV_INPUTS = $(MRE_BUILD)/equiv_inputs
ifeq ($(LEVEL),mre_1g)
# The grade's placed netlist is its own, with the scan chains stitched.
equivalence: $(MRE_BUILD)/place/mre.v $(NETLIST)
	$(MAKE) --no-print-directory -f tools/tools.mk $(EQUIV_DIR)/pass \
	  MRE_BUILD=$(MRE_BUILD) EQUIV_DIR=$(EQUIV_DIR) RTL_FILES="$(RTL_FILES)"
else
equivalence: $(NETLIST)
	mkdir -p $(SYNTH_EQUIV_INPUTS)/place $(SYNTH_EQUIV_INPUTS)/synth
	cmp -s $(NETLIST) $(SYNTH_EQUIV_INPUTS)/place/mre.v || cp $(NETLIST) $(SYNTH_EQUIV_INPUTS)/place/mre.v
	cmp -s $(NETLIST) $(SYNTH_EQUIV_INPUTS)/synth/mre.v || cp $(NETLIST) $(SYNTH_EQUIV_INPUTS)/synth/mre.v
	diff -rq $(MRE_BUILD)/synth/hints $(SYNTH_EQUIV_INPUTS)/synth/hints > /dev/null 2>&1 \
	  || { rm -rf $(SYNTH_EQUIV_INPUTS)/synth/hints; cp -r $(MRE_BUILD)/synth/hints $(SYNTH_EQUIV_INPUTS)/synth/hints; }
	$(MAKE) --no-print-directory -f tools/tools.mk $(EQUIV_DIR)/pass \
	  MRE_BUILD=$(SYNTH_EQUIV_INPUTS) EQUIV_DIR=$(EQUIV_DIR) RTL_FILES="$(RTL_FILES)"
endif
$(MRE_BUILD)/place/mre.v $(MRE_BUILD)/place/mre.def: | $(PLACE_DB)

# Floorplan and scan targets held against the placed design
check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(MRE_BUILD)/place/mre.def --floorplan-def $(MRE_BUILD)/floorplan/mre.def \
	  --outline $(MRE_BUILD)/floorplan/outline.json --config flow/config.mk --chains $(MRE_BUILD)/scan/chains.json \
	  $(CHECK_FLOORPLAN_OPTIONS)

# The check must fail on a macro turned R90 and on a file it can't read.
test-check-floorplan:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

# The README's pictures of the latest layout of each level: for mre the base
# revision's release 1.1 layout, for the grade and the derivative their own
# final layouts
ifeq ($(LEVEL),mre_1g)
README_DEF = $(FINAL)/mre.def
README_STEM = runs/mre_1g
else ifeq ($(LEVEL),mre_compact)
README_DEF = $(FINAL)/mre.def
README_STEM = runs/mre_compact
else
README_DEF = $(CURDIR)/build/mre_eco2/final/mre.def
README_STEM = runs/mre
endif

# The small routed picture, generated from the DEF by flow/picture.tcl
readme-picture: $(README_DEF)
	mkdir -p $(MRE_BUILD)/readme
	PLATFORM_DIR=$(PLATFORM_DIR) MRE_PICTURE_DEF=$(README_DEF) MRE_PICTURE_STEM=$(MRE_BUILD)/readme/mre MRE_PICTURE_ROUTED=1 \
	  MRE_PICTURE_PIXELS=420 $(PICTURE) flow/picture.tcl > $(MRE_BUILD)/readme/picture.log 2>&1 || { tail -20 $(MRE_BUILD)/readme/picture.log; exit 1; }
	cp $(MRE_BUILD)/readme/mre_routing.png $(README_STEM)_layout.png

# The layout without wiring, its cells coloured by unit and its macros named
unit-picture: $(README_DEF) scripts/unit_picture.py
	mkdir -p $(MRE_BUILD)/readme
	$(PYTHON) scripts/unit_picture.py $(README_DEF) --lef-dir $(PLATFORM_DIR)/lef --out $(MRE_BUILD)/readme/mre_units.png
	cp $(MRE_BUILD)/readme/mre_units.png $(README_STEM)_units.png

# Pin positions of both revisions of release 1.1, each compared with its
# release 1.0 layout, of the 1 GHz grade, compared with the base revision's
# release 1.1 layout, of the grade's revision B, compared with revision B's
# release 1.1 layout, and of the compact derivative, whose pins keep the base
# revision's edges and order on its own die, generated into the integration
# notes' pin page from the final DEFs
pin-list: $(CURDIR)/build/mre_eco2/final/mre.def $(CURDIR)/build/mre_revb_eco2/final/mre.def grade-final grade-revb \
  compact-final scripts/pin_list.py
	$(PYTHON) scripts/pin_list.py --earlier "release 1.0" \
	  --revision "Base revision" build/mre_eco2/final/mre.def build/mre_eco2/final/mre.v \
	    build/mre/final/mre.def build/mre/final/mre.v \
	  --revision "Revision B" build/mre_revb_eco2/final/mre.def build/mre_revb_eco2/final/mre.v \
	    build/mre_revb/final/mre.def build/mre_revb/final/mre.v \
	  --revision "1 GHz grade" build/mre_1g/final/mre.def build/mre_1g/final/mre.v \
	    build/mre_eco2/final/mre.def build/mre_eco2/final/mre.v "base revision 1.1" \
	  --revision "Revision B of the 1 GHz grade" build/mre_1g_revb/final/mre.def build/mre_1g_revb/final/mre.v \
    build/mre_revb_eco2/final/mre.def build/mre_revb_eco2/final/mre.v "revision B 1.1" \
  --revision "Compact derivative" build/mre_compact/final/mre.def build/mre_compact/final/mre.v \
    build/mre_eco2/final/mre.def build/mre_eco2/final/mre.v "base revision 1.1" \
  --unchanged "1 GHz grade" --unchanged "Revision B of the 1 GHz grade" --same-order "Compact derivative" \
  --out doc/pins.rst
