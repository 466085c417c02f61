# Own checks of mre_1g-revb, revision B of the 1 GHz grade, included after
# mk/eco.mk and mk/grade.mk

GRADE_REVB_FINAL = $(CURDIR)/build/mre_1g_revb/final
GRADE_REVB_SDC = eco/constraints/mre_1g_revb_func.sdc
GRADE_REVB_CHECKS = $(CURDIR)/build/checks-1g-revb
GRADE_REVB_CHECKS_MAKE = $(GRADE_MAKE) CHECKS_BUILD=$(GRADE_REVB_CHECKS) CLOCK_SDC=$(GRADE_REVB_SDC)
# Revision B's release 1.1 layout, whose pins the level must have exactly
GRADE_REVB_PINS_DEF = $(CURDIR)/build/mre_revb_eco2/final/mre.def
# The specification's bound on the grade's placed cells added, moved or
# resized, in percent
GRADE_REVB_LIMIT_PCT = 3

.PHONY: grade-revb-checks grade-revb-pins grade-revb-equivalence

# The grade's final layout, which the ECO starts from, is made by the grade's
# own flow.
ifneq ($(LEVEL),mre_1g)
$(GRADE_FINAL)/mre.def $(GRADE_FINAL)/mre.odb: grade-final ;
endif

# The ECO leaves the scan chains as the grade stitched them, so the grade's
# chain description serves. Every check runs even when another fails, and
# any failure fails the target.
grade-revb-checks: grade-revb
	@status=0; \
	$(GRADE_REVB_CHECKS_MAKE) xcheck vt-share scan-shift XCHECK_NETLIST=$(GRADE_REVB_FINAL)/mre.v \
	  VT_DESIGN=$(GRADE_REVB_FINAL)/mre.def SCAN_NETLIST=$(GRADE_REVB_FINAL)/mre.v \
	  SCAN_CHAINS=$(GRADE_BUILD)/scan/chains.json || status=1; \
	$(GRADE_REVB_CHECKS_MAKE) instance-count COUNT_DEF=$(GRADE_REVB_FINAL)/mre.def || status=1; \
	$(GRADE_REVB_CHECKS_MAKE) idle-power POWER_NETLIST=$(GRADE_REVB_FINAL)/mre.v POWER_CORNER=SS \
	  POWER_SPEF=$(GRADE_REVB_FINAL)/mre_slow.spef POWER_SDC=$(GRADE_REVB_SDC) || status=1; \
	$(GRADE_REVB_CHECKS_MAKE) clock-report CLOCK_DEF=$(GRADE_REVB_FINAL)/mre.def \
	  CLOCK_SPEF_SS=$(GRADE_REVB_FINAL)/mre_slow.spef CLOCK_SPEF_FF=$(GRADE_REVB_FINAL)/mre_fast.spef || status=1; \
	$(GRADE_REVB_CHECKS_MAKE) macro-clock-slack MACRO_SLACK_DEF=$(GRADE_REVB_FINAL)/mre.def \
	  MACRO_SLACK_SPEF=$(GRADE_REVB_FINAL)/mre_slow.spef MACRO_SLACK_SPEF_FF=$(GRADE_REVB_FINAL)/mre_fast.spef \
	  MACRO_SLACK_OFFSETS=$(GRADE_OFFSETS) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --revision-b --def $(GRADE_REVB_FINAL)/mre.def \
	  --floorplan-def $(GRADE_BUILD)/floorplan/mre.def --outline $(GRADE_BUILD)/floorplan/outline.json \
	  --config flow/config.mk --chains $(GRADE_BUILD)/scan/chains.json || status=1; \
	$(PYTHON) scripts/eco_pins.py --base-def $(GRADE_FINAL)/mre.def --def $(GRADE_REVB_FINAL)/mre.def \
	  --sdc $(GRADE_REVB_SDC) || status=1; \
	$(PYTHON) scripts/eco_changes.py $(GRADE_FINAL)/mre.def $(GRADE_REVB_FINAL)/mre.def \
	  --limit-pct $(GRADE_REVB_LIMIT_PCT) || status=1; \
	$(PYTHON) scripts/eco_clocks.py --work $(GRADE_REVB_CHECKS)/clocks --platform $(PLATFORM_DIR) \
	  --base-def $(GRADE_FINAL)/mre.def --base-sdc constraints/mre_1g_func.sdc \
	  --base-spef $(foreach corner,$(ECO_CORNERS),$(GRADE_FINAL)/mre_$(corner).spef) \
	  --eco-def $(GRADE_REVB_FINAL)/mre.def --eco-sdc $(GRADE_REVB_SDC) \
	  --eco-spef $(foreach corner,$(ECO_CORNERS),$(GRADE_REVB_FINAL)/mre_$(corner).spef) || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grade-revb-pins || status=1; \
	exit $$status

# All 532 pins and the die against revision B's release 1.1 layout, by layer
# and box
grade-revb-pins: grade-revb $(GRADE_REVB_PINS_DEF)
	mkdir -p $(GRADE_REVB_CHECKS)
	$(PYTHON) scripts/pin_list.py --unchanged "Revision B of the 1 GHz grade" \
	  --revision "Revision B of the 1 GHz grade" $(GRADE_REVB_FINAL)/mre.def $(GRADE_REVB_FINAL)/mre.v \
	    $(GRADE_REVB_PINS_DEF) build/mre_revb_eco2/final/mre.v "revision B 1.1" \
	  --out $(GRADE_REVB_CHECKS)/pins.rst

# Equivalence of the ECO netlist with the present RTL: the rule of
# tools/tools.mk, with the ECO netlist where it takes the placed one and the
# grade's synthesis with its hints beside it. Inputs are copied only when
# their content changes, so the proof is not redone for nothing.
GRADE_REVB_EQUIV_INPUTS = $(GRADE_REVB_CHECKS)/equiv_inputs
grade-revb-equivalence: grade-revb
	mkdir -p $(GRADE_REVB_EQUIV_INPUTS)/place $(GRADE_REVB_EQUIV_INPUTS)/synth
	cmp -s $(GRADE_REVB_FINAL)/mre.v $(GRADE_REVB_EQUIV_INPUTS)/place/mre.v \
	  || cp $(GRADE_REVB_FINAL)/mre.v $(GRADE_REVB_EQUIV_INPUTS)/place/mre.v
	cmp -s $(GRADE_BUILD)/synth/mre.v $(GRADE_REVB_EQUIV_INPUTS)/synth/mre.v \
	  || cp $(GRADE_BUILD)/synth/mre.v $(GRADE_REVB_EQUIV_INPUTS)/synth/mre.v
	diff -rq $(GRADE_BUILD)/synth/hints $(GRADE_REVB_EQUIV_INPUTS)/synth/hints > /dev/null 2>&1 \
	  || { rm -rf $(GRADE_REVB_EQUIV_INPUTS)/synth/hints; \
	       cp -r $(GRADE_BUILD)/synth/hints $(GRADE_REVB_EQUIV_INPUTS)/synth/hints; }
	$(MAKE) --no-print-directory -f tools/tools.mk $(GRADE_REVB_CHECKS)/equiv/pass \
	  MRE_BUILD=$(GRADE_REVB_EQUIV_INPUTS) EQUIV_DIR=$(GRADE_REVB_CHECKS)/equiv RTL_FILES="$(RTL_FILES)"

# The level's routed picture for the run records, from its final DEF
.PHONY: grade-revb-picture
grade-revb-picture: grade-revb
	mkdir -p $(GRADE_REVB_CHECKS)/picture
	PLATFORM_DIR=$(PLATFORM_DIR) MRE_PICTURE_DEF=$(GRADE_REVB_FINAL)/mre.def MRE_PICTURE_STEM=$(GRADE_REVB_CHECKS)/picture/mre \
	  MRE_PICTURE_ROUTED=1 MRE_PICTURE_PIXELS=420 $(PICTURE) flow/picture.tcl > $(GRADE_REVB_CHECKS)/picture/picture.log 2>&1 \
	  || { tail -20 $(GRADE_REVB_CHECKS)/picture/picture.log; exit 1; }
	cp $(GRADE_REVB_CHECKS)/picture/mre_routing.png runs/mre_1g_revb_layout.png
