# The compact derivative, mre_compact: every target of the flow, run for it

COMPACT_BUILD = $(CURDIR)/build/mre_compact
COMPACT_FINAL = $(COMPACT_BUILD)/final
COMPACT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=mre_compact

.PHONY: compact

compact: compact-final compact-views

compact-%: FORCE
	$(COMPACT_MAKE) $*

# As for the grade, the views wait for the final layout. A make of mre's
# level first brings mre's synthesis up to date, which the derivative lays
# out, so that its own call of that synthesis finds nothing to do.
compact-views: | compact-final
ifeq ($(MRE_BUILD),$(CURDIR)/build/mre)
compact-final: | synth
endif

# Own checks on the derivative's final layout
# Each check runs even when another fails, and any failure fails the target.
COMPACT_CHECKS_MAKE = $(COMPACT_MAKE) CHECKS_BUILD=$(CURDIR)/build/checks-compact

.PHONY: compact-checks compact-pins compact-spares

compact-checks: compact-final
	@status=0; \
	$(COMPACT_CHECKS_MAKE) xcheck vt-share scan-shift XCHECK_NETLIST=$(COMPACT_FINAL)/mre.v VT_DESIGN=$(COMPACT_FINAL)/mre.def \
	  SCAN_NETLIST=$(COMPACT_FINAL)/mre.v SCAN_CHAINS=$(COMPACT_BUILD)/scan/chains.json || status=1; \
	$(COMPACT_CHECKS_MAKE) instance-count COUNT_DEF=$(COMPACT_FINAL)/mre.def || status=1; \
	$(COMPACT_CHECKS_MAKE) idle-power POWER_NETLIST=$(COMPACT_FINAL)/mre.v POWER_CORNER=SS \
	  POWER_SPEF=$(COMPACT_FINAL)/mre_slow.spef || status=1; \
	$(COMPACT_CHECKS_MAKE) clock-report CLOCK_DEF=$(COMPACT_FINAL)/mre.def CLOCK_SPEF_SS=$(COMPACT_FINAL)/mre_slow.spef \
	  CLOCK_SPEF_FF=$(COMPACT_FINAL)/mre_fast.spef || status=1; \
	$(COMPACT_CHECKS_MAKE) macro-clock-slack MACRO_SLACK_DEF=$(COMPACT_FINAL)/mre.def \
	  MACRO_SLACK_SPEF=$(COMPACT_FINAL)/mre_slow.spef MACRO_SLACK_SPEF_FF=$(COMPACT_FINAL)/mre_fast.spef || status=1; \
	$(COMPACT_CHECKS_MAKE) check-floorplan || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) compact-pins || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) compact-spares || status=1; \
	exit $$status

# The derivative's pins against the base revision's release 1.1 layout (the
# same edges, layers and order along each edge, on its own die) and against
# its own release 1.4 layout, kept as a pin-only DEF in release/1.4: every
# pin and the die unchanged
compact-pins: compact-final $(CURDIR)/build/mre_eco2/final/mre.def
	mkdir -p build/checks-compact
	$(PYTHON) scripts/pin_list.py --same-order "Compact derivative" \
	  --revision "Compact derivative" $(COMPACT_FINAL)/mre.def $(COMPACT_FINAL)/mre.v \
	    build/mre_eco2/final/mre.def build/mre_eco2/final/mre.v "base revision 1.1" \
	  --out build/checks-compact/pins.rst
	$(PYTHON) scripts/pin_list.py --unchanged "Compact derivative" \
	  --revision "Compact derivative" $(COMPACT_FINAL)/mre.def $(COMPACT_FINAL)/mre.v \
	    release/1.4/mre_compact_pins.def $(COMPACT_FINAL)/mre.v "release 1.4" \
	  --out build/checks-compact/pins_1.4.rst

# Spare clusters of the final layout: at least 80, every row point within
# 12 um of a cluster centre, at least five clusters in each quadrant's
# stretch of the quadrant band, every cluster whole and tied
# Bands of the derivative for the spare reports, in um from the die's lower
# left corner, first match first
SPARE_BANDS = --band quadrant_0 110.27 135.6 139.32 180.9 --band quadrant_1 110.27 91.32 139.32 135.6 \
  --band quadrant_2 110.27 47.04 139.32 91.32 --band quadrant_3 110.27 0 139.32 47.04 \
  --band node_strip 85.97 0 110.27 180.9 --band walker 59.11 0 85.97 180.9 --band east_column 38.39 0 59.11 180.9 \
  --band resolver 20.88 0 38.39 180.9 --band west_column 0 0 20.88 180.9
SPARE_QUADRANTS = $(foreach q,0 1 2 3,--min-band-clusters quadrant_$(q) 5)

compact-spares: compact-final
	mkdir -p build/checks-compact
	$(PYTHON) scripts/spare_report.py $(COMPACT_FINAL)/mre.def $(SPARE_BANDS) --min-clusters 80 --max-reach 12 \
	  $(SPARE_QUADRANTS) --lef-dir $(PLATFORM_DIR)/lef --out build/checks-compact/spares.rst

# The base's placement with its spare clusters marked, for the run records
.PHONY: compact-spare-picture
compact-spare-picture: compact-final
	$(PYTHON) scripts/spare_picture.py $(COMPACT_FINAL)/mre.def --lef-dir $(PLATFORM_DIR)/lef --width 900 \
	  --out runs/mre_compact_spares.png

# The derivative's final netlist against the RTL, with the hints of mre's
# synthesis, which the layout starts from
COMPACT_EQUIV_INPUTS = $(COMPACT_BUILD)/equiv_inputs
MRE_SYNTH = $(CURDIR)/build/mre/synth

.PHONY: compact-equivalence
compact-equivalence: compact-final
	mkdir -p $(COMPACT_EQUIV_INPUTS)/place $(COMPACT_EQUIV_INPUTS)/synth
	cmp -s $(COMPACT_FINAL)/mre.v $(COMPACT_EQUIV_INPUTS)/place/mre.v \
	  || cp $(COMPACT_FINAL)/mre.v $(COMPACT_EQUIV_INPUTS)/place/mre.v
	cmp -s $(MRE_SYNTH)/mre.v $(COMPACT_EQUIV_INPUTS)/synth/mre.v || cp $(MRE_SYNTH)/mre.v $(COMPACT_EQUIV_INPUTS)/synth/mre.v
	diff -rq $(MRE_SYNTH)/hints $(COMPACT_EQUIV_INPUTS)/synth/hints > /dev/null 2>&1 \
	  || { rm -rf $(COMPACT_EQUIV_INPUTS)/synth/hints; cp -r $(MRE_SYNTH)/hints $(COMPACT_EQUIV_INPUTS)/synth/hints; }
	$(MAKE) --no-print-directory -f tools/tools.mk $(CURDIR)/build/checks-compact/equiv/pass \
	  MRE_BUILD=$(COMPACT_EQUIV_INPUTS) EQUIV_DIR=$(CURDIR)/build/checks-compact/equiv RTL_FILES="$(RTL_FILES)"

# The level's routed picture for the run records and the README, from its
# final DEF
.PHONY: compact-picture-final
compact-picture-final: compact-final
	mkdir -p $(COMPACT_BUILD)/readme
	PLATFORM_DIR=$(PLATFORM_DIR) MRE_PICTURE_DEF=$(COMPACT_FINAL)/mre.def MRE_PICTURE_STEM=$(COMPACT_BUILD)/readme/mre \
	  MRE_PICTURE_ROUTED=1 MRE_PICTURE_PIXELS=420 $(PICTURE) flow/picture.tcl > $(COMPACT_BUILD)/readme/picture.log 2>&1 \
	  || { tail -20 $(COMPACT_BUILD)/readme/picture.log; exit 1; }
	cp $(COMPACT_BUILD)/readme/mre_routing.png runs/mre_compact_layout.png
