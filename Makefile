# mre: synthesis, floorplan, placement and their checks

DESIGN_JSON ?= design.json
MRE_BUILD := $(CURDIR)/build/mre
PYTHON ?= python3
RTL_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

include tools/tools.mk
include mk/ci.mk

RESULTS = $(MRE_BUILD)/orfs/results/asap7/mre/base
LOGS = $(MRE_BUILD)/orfs/logs/asap7/mre/base
REPORTS = $(MRE_BUILD)/orfs/reports/asap7/mre/base
STAMPS = $(MRE_BUILD)/stamps
NETLIST = $(MRE_BUILD)/synth/mre.v
FLOORPLAN_DB = $(RESULTS)/2_floorplan.odb
PLACE_DB = $(RESULTS)/3_place.odb
STAGE_LOGS = 2_1_floorplan.log 2_2_floorplan_macro.log 2_3_floorplan_tapcell.log 2_4_floorplan_pdn.log \
  3_1_place_gp_skip_io.log 3_2_place_iop.log 3_3_place_gp.log 3_4_place_resized.log 3_5_place_dp.log checks.log

.PHONY: synth floorplan place ci-flow early eqcheck check-floorplan test-check-floorplan picture FORCE
FORCE:

# Stage stamps
# A stamp holds the checksums of a stage's inputs (files in $(1), command in
# $(2)) and is rewritten only when they change, so a stage runs again when
# the content of its inputs changes, never for their dates alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/mre_func.sdc
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH))

$(NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(MRE_BUILD)/synth
	$(SYNTH) $(DESIGN_JSON) $(MRE_BUILD)/synth > $(MRE_BUILD)/synth/synth.log 2>&1 || { tail -20 $(MRE_BUILD)/synth/synth.log; exit 1; }
	grep -v '^ ' $(MRE_BUILD)/synth/synth.log | tail -12

synth: $(NETLIST)

# Floorplan: outline, pins, scan flops, macros, taps, grid, root clock gates
FLOORPLAN_INPUTS = flow/config.mk flow/flow.sdc constraints/mre_func.sdc flow/outline.py flow/pins.tcl \
  flow/scan_replace.tcl flow/scan_procs.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl flow/post_pdn.tcl
$(STAMPS)/floorplan.sha: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) $(FLOORPLAN_INPUTS),$(ORFS))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	mkdir -p $(MRE_BUILD)/floorplan
	$(PYTHON) flow/outline.py $(NETLIST) --platform $(PLATFORM_DIR) \
	  --mk $(MRE_BUILD)/floorplan/outline.mk --json $(MRE_BUILD)/floorplan/outline.json
	$(ORFS) do-yosys do-1_synth do-floorplan

floorplan: $(FLOORPLAN_DB)

# Placement: first placement and scan stitching, timing-driven global
# placement, repair and detailed placement
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/scan_procs.tcl flow/post_place.tcl
$(STAMPS)/place.sha: FORCE | $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) $(PLACE_INPUTS),$(ORFS))

$(PLACE_DB): $(STAMPS)/place.sha
	$(ORFS) do-place

place: $(PLACE_DB)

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
	  --outline $(MRE_BUILD)/floorplan/outline.json --config flow/config.mk --chains $(MRE_BUILD)/scan/chains.json
	@echo "ci-flow: passed"

# Early sign-off on the placed DEF
early: $(PLACE_DB)
	signoff run signoff/mre.toml --early $(MRE_BUILD)/place/mre.def

# Equivalence of the placed netlist with the RTL
eqcheck: $(EQCHECK_DIR)/pass
$(MRE_BUILD)/place/mre.v $(MRE_BUILD)/place/mre.def: | $(PLACE_DB)

# Floorplan and scan targets held against the placed design
check-floorplan: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(MRE_BUILD)/place/mre.def --floorplan-def $(MRE_BUILD)/floorplan/mre.def \
	  --outline $(MRE_BUILD)/floorplan/outline.json --config flow/config.mk --chains $(MRE_BUILD)/scan/chains.json

# The check must fail on a macro turned R90 and on a file it can't read.
test-check-floorplan:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py
