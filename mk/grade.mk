# The 1 GHz grade, mre_1g: every target of the flow, run for the grade

GRADE_BUILD = $(CURDIR)/build/mre_1g
GRADE_FINAL = $(GRADE_BUILD)/final
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=mre_1g

.PHONY: grade grade-checks grade-pins

grade: grade-final grade-views

grade-%: FORCE
	$(GRADE_MAKE) $*

# Under -j no two makes of the grade may bring the same stage up to date at
# once, so the final layout and the equivalence wait for the placement, and
# the views for the final layout.
grade-final grade-equivalence: | grade-place
grade-views: | grade-final

# Own checks on the grade's final layout
# Each check runs even when another fails, and any failure fails the target.
GRADE_CHECKS_MAKE = $(GRADE_MAKE) CHECKS_BUILD=$(CURDIR)/build/checks-1g CLOCK_SDC=constraints/mre_1g_func.sdc
GRADE_OFFSETS = flow/macro_offsets_1g.tsv

grade-checks: grade-final
	@status=0; \
	$(GRADE_CHECKS_MAKE) xcheck vt-share scan-shift XCHECK_NETLIST=$(GRADE_FINAL)/mre.v VT_DESIGN=$(GRADE_FINAL)/mre.def \
	  SCAN_NETLIST=$(GRADE_FINAL)/mre.v SCAN_CHAINS=$(GRADE_BUILD)/scan/chains.json || status=1; \
	$(GRADE_CHECKS_MAKE) instance-count COUNT_DEF=$(GRADE_FINAL)/mre.def || status=1; \
	$(GRADE_CHECKS_MAKE) idle-power POWER_NETLIST=$(GRADE_FINAL)/mre.v POWER_CORNER=SS \
	  POWER_SPEF=$(GRADE_FINAL)/mre_slow.spef POWER_SDC=constraints/mre_1g_func.sdc || status=1; \
	$(GRADE_CHECKS_MAKE) clock-report CLOCK_DEF=$(GRADE_FINAL)/mre.def CLOCK_SPEF_SS=$(GRADE_FINAL)/mre_slow.spef \
	  CLOCK_SPEF_FF=$(GRADE_FINAL)/mre_fast.spef || status=1; \
	$(GRADE_CHECKS_MAKE) macro-clock-slack MACRO_SLACK_DEF=$(GRADE_FINAL)/mre.def \
	  MACRO_SLACK_SPEF=$(GRADE_FINAL)/mre_slow.spef MACRO_SLACK_SPEF_FF=$(GRADE_FINAL)/mre_fast.spef \
	  MACRO_SLACK_OFFSETS=$(GRADE_OFFSETS) || status=1; \
	$(GRADE_CHECKS_MAKE) check-floorplan || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grade-pins || status=1; \
	exit $$status

# The grade's pins and die against the base revision's release 1.1 layout,
# which it must match exactly
grade-pins: grade-final $(CURDIR)/build/mre_eco2/final/mre.def
	mkdir -p build/checks-1g
	$(PYTHON) scripts/pin_list.py --unchanged "1 GHz grade" \
	  --revision "1 GHz grade" $(GRADE_FINAL)/mre.def $(GRADE_FINAL)/mre.v \
	    build/mre_eco2/final/mre.def build/mre_eco2/final/mre.v "base revision 1.1" \
	  --out build/checks-1g/pins.rst
