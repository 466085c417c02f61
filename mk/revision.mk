# Release 1.6: the credit-overflow flags in a base-layer revision of the
# compact derivative, as the level mre_compact-eco
#
# The revision starts from the signed-off base, as the metal-only one does,
# and reuses its patched synthesis, patch and mapped cone. The assignment
# may place new cells of the regular flavour on free sites where no spare
# serves, and no existing cell moves or changes size.

REVISION_BUILD = $(CURDIR)/build/mre_compact_eco
REVISION_WORK = $(REVISION_BUILD)/work
REVISION_FINAL = $(REVISION_BUILD)/final
REVISION_STAMPS = $(REVISION_BUILD)/stamps
REVISION_RESULTS = $(REVISION_BUILD)/orfs/results/asap7/mre/base
REVISION_LOGS = $(REVISION_BUILD)/orfs/logs/asap7/mre/base
# Every session on 4 threads, so that runs repeat
REVISION_ORFS = $(ORFS_SESSION) DESIGN_CONFIG=$(CURDIR)/flow/mre_compact.mk WORK_HOME=$(REVISION_BUILD)/orfs \
  MRE_BUILD=$(CURDIR)/build/mre_compact MRE_FUNC_SDC=$(CURDIR)/$(METAL_FUNC_SDC) NUM_CORES=4
# Cells added and removed together: 0.2% of the base's 46,965 placed cells
REVISION_MAX_CHANGES = 93
# Assignment of the base-layer revision. A term gate stands within 4 um of
# the taps of the counters that it reads, or is a new cell beside them. A
# base net's tap gets a buffer for loads beyond 10 um, where an SDFHx1
# output (14 ps per fF at SS) would gain more than about 2 fF of wire. A
# drive-1 gate drives 22 um of new wire (about 90 ps at SS by its tables)
# before a buffer. New cells land within 6 um of the spot given.
REVISION_ASSIGN_OPTIONS = --new-cells --max-new $(REVISION_MAX_CHANGES) --new-reach 4 --isolate-um 10 \
  --weak-drive-um 22 --net-prefix eco_
REVISION_NEW_REACH = 6

.PHONY: revision revision-views revision-checks revision-equivalence revision-picture

revision: $(REVISION_FINAL)/mre.def

.PRECIOUS: $(REVISION_STAMPS)/%.sha $(REVISION_WORK)/%

define revision_stage
	@mkdir -p $(REVISION_STAMPS) $(REVISION_WORK)
	$(call stamp,$(1),$(2))
endef

# Start: the base as signed off, by the checksum kept for it
$(REVISION_STAMPS)/start.sha: FORCE | $(METAL_START)/mre.def
	$(call revision_stage,$(METAL_START)/mre.def $(METAL_START_SHA))

$(REVISION_WORK)/0_start.ok: $(REVISION_STAMPS)/start.sha
	grep ' build/mre_compact/final/mre.def$$' $(METAL_START_SHA) | sha256sum --check --strict
	touch $@

# Assignment: the metal-only revision's mapped cone on free spares, and new
# cells where none serves
REVISION_MAPPED = $(addprefix $(METAL_WORK)/,1_patch.json 2_cone_ports.json 2_mapped.v)
$(REVISION_STAMPS)/assign.sha: FORCE | $(REVISION_WORK)/0_start.ok $(METAL_WORK)/2_assign.tcl
	$(call revision_stage,$(REVISION_MAPPED) $(METAL_START)/mre.def eco/spare_map.py eco/find_patch.py,$(REVISION_ASSIGN_OPTIONS))

$(REVISION_WORK)/2_assign.tcl: $(REVISION_STAMPS)/assign.sha
	$(PYTHON) eco/spare_map.py assign --patch $(METAL_WORK)/1_patch.json --ports $(METAL_WORK)/2_cone_ports.json \
	  --mapped $(METAL_WORK)/2_mapped.v --base-def $(METAL_START)/mre.def --liberty-dir $(LIB_DIR) \
	  $(REVISION_ASSIGN_OPTIONS) --out $(REVISION_WORK)/2_assign.json --tcl $@.new > $(REVISION_WORK)/2_assign.txt
	grep -v '^spare_map:   ' $(REVISION_WORK)/2_assign.txt
	mv $@.new $@

# Apply: spares rewired, new cells placed, registers' data pins moved
$(REVISION_STAMPS)/apply.sha: FORCE | $(REVISION_WORK)/2_assign.tcl
	$(call revision_stage,$(REVISION_WORK)/2_assign.tcl $(METAL_START)/mre.def eco/metal_apply.tcl eco/eco2_procs.tcl,$(REVISION_ORFS) $(REVISION_NEW_REACH))

$(REVISION_WORK)/3_apply.def: $(REVISION_STAMPS)/apply.sha
	$(REVISION_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_apply.tcl RUN_LOG_NAME_STEM=revision_3_apply \
	  MRE_METAL_IN_DEF=$(METAL_START)/mre.def MRE_METAL_ASSIGN=$(REVISION_WORK)/2_assign.tcl \
	  MRE_METAL_NEW_REACH=$(REVISION_NEW_REACH) MRE_METAL_OUT=$(REVISION_WORK)/3_apply > /dev/null 2>&1 \
	  || { tail -30 $(REVISION_LOGS)/revision_3_apply.log; exit 1; }
	grep -h '^metal_apply:' $(REVISION_LOGS)/revision_3_apply.log | grep -v ' for a spot at '

# Route: the changed and new nets in scratch sessions with every other net
# held, spliced into the revision's DEF
$(REVISION_STAMPS)/route.sha: FORCE | $(REVISION_WORK)/3_apply.def
	$(call revision_stage,$(addprefix $(REVISION_WORK)/3_apply.,def nets branches wide) $(ECO2_ROUTE_INPUTS),$(REVISION_ORFS))

$(REVISION_WORK)/4_route.def: ECO2_WORK = $(REVISION_WORK)
$(REVISION_WORK)/4_route.def: ECO2_ORFS = $(REVISION_ORFS)
$(REVISION_WORK)/4_route.def: ECO2_LOGS = $(REVISION_LOGS)
$(REVISION_WORK)/4_route.def: ECO2_ROUTE_WIDE = MRE_ECO2_WIDE=$(REVISION_WORK)/3_apply.wide 'MRE_ECO2_NEW_CELLS=eco_cell_*' MRE_ECO2_ACCESS_LEVELS=1
$(REVISION_WORK)/4_route.def: $(REVISION_STAMPS)/route.sha
	$(call eco2_route,3_apply,4_route)

# Clock arrivals after the route, ahead of any repair: every clock pin
# within 1 ps of the base at SS and FF. The base is extracted from its DEF
# here as the route is, since an extraction from the DEF reads up to 10 ps
# apart at SS from the final step's on the same wiring. The result is
# printed and kept, and the layout goes on, so that the finish step's own
# checks judge it.
$(REVISION_STAMPS)/base_spef.sha: FORCE | $(REVISION_WORK)/0_start.ok
	$(call revision_stage,$(METAL_START)/mre.def eco/route_spef.tcl,$(REVISION_ORFS))

$(REVISION_WORK)/0_base.ok: $(REVISION_STAMPS)/base_spef.sha
	for corner in $(METAL_CORNERS); do \
	  $(REVISION_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route_spef.tcl RUN_LOG_NAME_STEM=revision_0_base_spef_$$corner \
	    CORNERS=$$corner MRE_ROUTE_DEF=$(METAL_START)/mre.def MRE_SPEF=$(REVISION_WORK)/0_base_$$corner.spef \
	    > /dev/null 2>&1 || { tail -30 $(REVISION_LOGS)/revision_0_base_spef_$$corner.log; exit 1; }; \
	done
	touch $@

$(REVISION_STAMPS)/clocks4.sha: FORCE | $(REVISION_WORK)/4_route.def $(REVISION_WORK)/0_base.ok
	$(call revision_stage,$(REVISION_WORK)/4_route.def $(foreach corner,$(METAL_CORNERS),$(REVISION_WORK)/0_base_$(corner).spef) \
	  eco/route_spef.tcl scripts/eco_clocks.py \
	  scripts/clock_arrivals.tcl,$(REVISION_ORFS))

$(REVISION_WORK)/4_clocks.txt: $(REVISION_STAMPS)/clocks4.sha
	$(call revision_clocks,4_route)

define revision_clocks
	for corner in $(METAL_CORNERS); do \
	  $(REVISION_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/route_spef.tcl RUN_LOG_NAME_STEM=revision_$(1)_spef_$$corner \
	    CORNERS=$$corner MRE_ROUTE_DEF=$(REVISION_WORK)/$(1).def MRE_SPEF=$(REVISION_WORK)/$(1)_$$corner.spef \
	    > /dev/null 2>&1 || { tail -30 $(REVISION_LOGS)/revision_$(1)_spef_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/eco_clocks.py --work $(REVISION_WORK)/$(1)_clocks --platform $(PLATFORM_DIR) \
	  --base-def $(METAL_START)/mre.def --base-sdc $(METAL_FUNC_SDC) \
	  --base-spef $(foreach corner,$(METAL_CORNERS),$(REVISION_WORK)/0_base_$(corner).spef) \
	  --eco-def $(REVISION_WORK)/$(1).def --eco-sdc $(METAL_FUNC_SDC) \
	  --eco-spef $(foreach corner,$(METAL_CORNERS),$(REVISION_WORK)/$(1)_$(corner).spef) > $@.new 2>&1 \
	  && echo "clock arrivals after $(1): pass" >> $@.new || echo "clock arrivals after $(1): FAIL" >> $@.new
	cat $@.new
	mv $@.new $@
endef

# Finish: route check, fill, supply connections, final database, netlist,
# DEF and GDS, SPEF, timing in each mode and corner, and the picture
$(REVISION_STAMPS)/final.sha: FORCE | $(REVISION_WORK)/4_clocks.txt
	$(call revision_stage,$(REVISION_WORK)/4_route.def $(METAL_FINAL_INPUTS),$(REVISION_ORFS))

$(REVISION_FINAL)/mre.def: $(REVISION_STAMPS)/final.sha
	$(call revision_finish,$(REVISION_ORFS),$(REVISION_RESULTS),$(REVISION_LOGS),$(REVISION_FINAL),$(REVISION_WORK)/4_route.def,revision)

# Hand-off views, as the base's
$(REVISION_STAMPS)/views.sha: FORCE | $(REVISION_FINAL)/mre.def
	$(call revision_stage,$(addprefix $(REVISION_FINAL)/,mre.def mre.odb mre.gds mre.v $(foreach corner,$(METAL_CORNERS),mre_$(corner).spef)) \
	  $(METAL_FUNC_SDC) $(METAL_SHIFT_SDC) flow/views.tcl,$(REVISION_ORFS))

$(REVISION_BUILD)/views/mre.lef: $(REVISION_STAMPS)/views.sha
	$(call revision_views,$(REVISION_ORFS),$(REVISION_BUILD),$(REVISION_FINAL),$(REVISION_LOGS))

revision-views: $(REVISION_BUILD)/views/mre.lef

# Own checks of the revision against the base
# Cells added and removed by name with their reasons, none moved or
# resized; every clock pin's arrival within 1 ps of the base's at SS and FF;
# spares used, left and removed (by the named list), none half-wired; the
# layers that differ in a flat XOR of the two GDS files, with M8, V8 and M9
# held to none; scan shift through the eight chains; four-state reset,
# SLVT share, idle power and the clock report on the revision. Each check
# runs even when another fails, and any failure fails the target.
REVISION_CHECKS_BUILD = $(CURDIR)/build/checks-revision
REVISION_CHECKS_MAKE = $(METAL_MAKE) LEVEL=mre_compact_metal CHECKS_BUILD=$(REVISION_CHECKS_BUILD)

revision-checks: $(REVISION_FINAL)/mre.def
	@mkdir -p $(REVISION_CHECKS_BUILD); status=0; \
	$(PYTHON) scripts/new_cells.py $(METAL_START)/mre.def $(REVISION_FINAL)/mre.def --assignment $(REVISION_WORK)/2_assign.json \
	  --lef-dir $(PLATFORM_DIR)/lef --max-changes $(REVISION_MAX_CHANGES) --out $(REVISION_CHECKS_BUILD)/new_cells.rst || status=1; \
	$(PYTHON) scripts/eco_clocks.py --work $(REVISION_CHECKS_BUILD)/clocks --platform $(PLATFORM_DIR) \
	  --base-def $(METAL_START)/mre.def --base-sdc $(METAL_FUNC_SDC) \
	  --base-spef $(foreach corner,$(METAL_CORNERS),$(METAL_START)/mre_$(corner).spef) \
	  --eco-def $(REVISION_FINAL)/mre.def --eco-sdc $(METAL_FUNC_SDC) \
	  --eco-spef $(foreach corner,$(METAL_CORNERS),$(REVISION_FINAL)/mre_$(corner).spef) || status=1; \
	$(PYTHON) scripts/spare_report.py --base $(METAL_START)/mre.def $(REVISION_FINAL)/mre.def $(SPARE_BANDS) \
	  --removed eco/revision_removed.txt --lef-dir $(PLATFORM_DIR)/lef --out $(REVISION_CHECKS_BUILD)/spares.rst || status=1; \
	$(PYTHON_EXE) scripts/gds_xor.py $(METAL_START)/mre.gds $(REVISION_FINAL)/mre.gds --expect-same M8 V8 M9 \
	  --out $(REVISION_CHECKS_BUILD)/layers.rst || status=1; \
	$(REVISION_CHECKS_MAKE) xcheck vt-share scan-shift XCHECK_NETLIST=$(REVISION_FINAL)/mre.v VT_DESIGN=$(REVISION_FINAL)/mre.def \
	  SCAN_NETLIST=$(REVISION_FINAL)/mre.v SCAN_CHAINS=$(CURDIR)/build/mre_compact/scan/chains.json || status=1; \
	$(REVISION_CHECKS_MAKE) idle-power POWER_NETLIST=$(REVISION_FINAL)/mre.v POWER_CORNER=SS \
	  POWER_SPEF=$(REVISION_FINAL)/mre_slow.spef || status=1; \
	$(REVISION_CHECKS_MAKE) clock-report CLOCK_DEF=$(REVISION_FINAL)/mre.def CLOCK_SPEF_SS=$(REVISION_FINAL)/mre_slow.spef \
	  CLOCK_SPEF_FF=$(REVISION_FINAL)/mre_fast.spef || status=1; \
	exit $$status

# The revision's netlist against the patched RTL, with the used spare flops
# under their synthesis names, as for the metal-only revision
REVISION_EQUIV_INPUTS = $(REVISION_CHECKS_BUILD)/equiv_inputs

revision-equivalence: $(REVISION_FINAL)/mre.def
	mkdir -p $(REVISION_EQUIV_INPUTS)/place $(REVISION_EQUIV_INPUTS)/synth
	$(PYTHON) scripts/eco_names.py $(REVISION_FINAL)/mre.v $(REVISION_EQUIV_INPUTS)/named.v --patch $(REVISION_WORK)/2_assign.json
	cmp -s $(REVISION_EQUIV_INPUTS)/named.v $(REVISION_EQUIV_INPUTS)/place/mre.v \
	  || cp $(REVISION_EQUIV_INPUTS)/named.v $(REVISION_EQUIV_INPUTS)/place/mre.v
	cmp -s $(METAL_NETLIST) $(REVISION_EQUIV_INPUTS)/synth/mre.v || cp $(METAL_NETLIST) $(REVISION_EQUIV_INPUTS)/synth/mre.v
	diff -rq $(METAL_PATCHED)/synth/hints $(REVISION_EQUIV_INPUTS)/synth/hints > /dev/null 2>&1 \
	  || { rm -rf $(REVISION_EQUIV_INPUTS)/synth/hints; cp -r $(METAL_PATCHED)/synth/hints $(REVISION_EQUIV_INPUTS)/synth/hints; }
	$(MAKE) --no-print-directory -f tools/tools.mk $(REVISION_CHECKS_BUILD)/equiv/pass \
	  MRE_BUILD=$(REVISION_EQUIV_INPUTS) EQUIV_DIR=$(REVISION_CHECKS_BUILD)/equiv \
	  RTL_FILES="$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_compact_metal.json"))["files"]))')"

# Pictures for the run records: the revision's routed layout, and its
# placement with the new cells and the used spares marked
revision-picture: $(REVISION_FINAL)/mre.def
	cp $(REVISION_FINAL)/mre_routing.png runs/mre_compact_eco_layout.png
	$(PYTHON) scripts/spare_picture.py $(REVISION_FINAL)/mre.def --base $(METAL_START)/mre.def \
	  --lef-dir $(PLATFORM_DIR)/lef --width 900 --out runs/mre_compact_eco_cells.png
