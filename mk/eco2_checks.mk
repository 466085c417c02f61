# Own checks of release 1.1's ECO layouts, included after mk/eco.mk and mk/eco2.mk

ECO2_CHECKS_BUILD = $(CURDIR)/build/checks-eco2
# The specification's bounds, kept apart from the ECO's own aims in mk/eco2.mk
ECO2_LIMIT_PCT = 0.5
ECO2_START_CHAINS = $(MRE_BUILD)/scan/chains.json
ECO2_NEW_FLOPS = eco2_dropped_*
ECO2_NEW_FLOP_COUNT = 4
# New clock pins join leaves of the gated clock that the STATUS flops use.
# The STATUS flops' own leaf has a BUFx4 driver, on which one more flop moves
# the other sinks by about 1.5 ps, over the 1 ps bound.
ECO2_LEAF_OF = u_tables.status*
SCAN_CHAIN_COUNT = 8

.PHONY: eco2-checks eco2-equiv

# Each revision against its own 1.0 layout: cells changed within 0.5% with
# only the patch's cells removed, the clock tree and the arrivals at its
# existing sinks, the new flops' clock leaf and scan chain, and the scan
# shift through the ECO netlist. Every check runs even when another fails.
eco2-checks: $(foreach revision,$(ECO2_REVISIONS),eco2-checks-$(revision))

eco2-checks-%: $(CURDIR)/build/%_eco2/final/mre.def
	@status=0; \
	$(PYTHON) scripts/eco_changes.py $(CURDIR)/build/$*/final/mre.def $< \
	  --patch $(CURDIR)/build/$*_eco2/work/1_patch.json --limit-pct $(ECO2_LIMIT_PCT) || status=1; \
	$(PYTHON) scripts/eco_clocks.py --work $(ECO2_CHECKS_BUILD)/$*/clocks \
	  --base-def $(CURDIR)/build/$*/final/mre.def --base-sdc $(ECO2_FUNC_SDC_$*) \
	  --base-spef $(foreach corner,$(ECO2_CORNERS),$(CURDIR)/build/$*/final/mre_$(corner).spef) \
	  --eco-def $< --eco-sdc $(ECO2_FUNC_SDC_$*) \
	  --eco-spef $(foreach corner,$(ECO2_CORNERS),$(CURDIR)/build/$*_eco2/final/mre_$(corner).spef) \
	  --new-sinks '$(ECO2_NEW_FLOPS)' --leaf-of '$(ECO2_LEAF_OF)' --tree || status=1; \
	$(PYTHON) scripts/eco_scan.py $(ECO2_START_CHAINS) $(CURDIR)/build/$*_eco2/scan/chains.json --def $< \
	  --new '$(ECO2_NEW_FLOPS)' --count $(ECO2_NEW_FLOP_COUNT) --chains $(SCAN_CHAIN_COUNT) || status=1; \
	$(PYTHON) scripts/scan_shift --netlist $(CURDIR)/build/$*_eco2/final/mre.v \
	  --chains $(CURDIR)/build/$*_eco2/scan/chains.json --cells $(CELL_MODELS) --work $(ECO2_CHECKS_BUILD)/$*/scan \
	  || status=1; \
	exit $$status

# Revision B against the base, both as release 1.1 lays them out: link 3's
# pins and budgets, at most 3% of the base's placed cells added, moved or
# resized and none removed, and the clock arrivals at each corner
eco-checks: $(foreach revision,$(ECO2_REVISIONS),$(CURDIR)/build/$(revision)_eco2/final/mre.def)
	@status=0; \
	$(PYTHON) scripts/eco_pins.py --base-def $(CURDIR)/build/mre_eco2/final/mre.def \
	  --def $(CURDIR)/build/mre_revb_eco2/final/mre.def --sdc $(ECO_FUNC_SDC) || status=1; \
	$(PYTHON) scripts/eco_changes.py $(CURDIR)/build/mre_eco2/final/mre.def $(CURDIR)/build/mre_revb_eco2/final/mre.def \
	  || status=1; \
	$(PYTHON) scripts/eco_clocks.py --work $(ECO2_CHECKS_BUILD)/revb/clocks \
	  --base-def $(CURDIR)/build/mre_eco2/final/mre.def --base-sdc constraints/mre_func.sdc \
	  --base-spef $(foreach corner,$(ECO2_CORNERS),$(CURDIR)/build/mre_eco2/final/mre_$(corner).spef) \
	  --eco-def $(CURDIR)/build/mre_revb_eco2/final/mre.def --eco-sdc $(ECO_FUNC_SDC) \
	  --eco-spef $(foreach corner,$(ECO2_CORNERS),$(CURDIR)/build/mre_revb_eco2/final/mre_$(corner).spef) || status=1; \
	exit $$status

# Equivalence of each ECO netlist with the present RTL: the rule of
# tools/tools.mk, with the ECO netlist where it takes the placed one and the
# present synthesis with its hints beside it, as eco-equiv does. The new
# registers go by the ECO's names (eco2_dropped_N) in the layout and by the
# synthesis's in the hints, so the copy of the netlist takes the synthesis's
# names from the patch. Inputs are copied only when their content changes, so
# the proof is not redone for nothing.
eco2-equiv: $(foreach revision,$(ECO2_REVISIONS),eco2-equiv-$(revision))

eco2-equiv-%: $(CURDIR)/build/%_eco2/final/mre.def $(SYNTH_NETLIST)
	mkdir -p $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/place $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/synth
	$(PYTHON) scripts/eco_names.py $(CURDIR)/build/$*_eco2/final/mre.v $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/named.v \
	  --patch $(CURDIR)/build/$*_eco2/work/1_patch.json
	cmp -s $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/named.v $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/place/mre.v \
	  || cp $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/named.v $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/place/mre.v
	cmp -s $(SYNTH_NETLIST) $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/synth/mre.v \
	  || cp $(SYNTH_NETLIST) $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/synth/mre.v
	diff -rq $(MRE_BUILD)/synth/hints $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/synth/hints > /dev/null 2>&1 \
	  || { rm -rf $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/synth/hints; \
	       cp -r $(MRE_BUILD)/synth/hints $(ECO2_CHECKS_BUILD)/$*/equiv_inputs/synth/hints; }
	$(MAKE) --no-print-directory -f tools/tools.mk $(ECO2_CHECKS_BUILD)/$*/equiv/pass \
	  MRE_BUILD=$(ECO2_CHECKS_BUILD)/$*/equiv_inputs EQUIV_DIR=$(ECO2_CHECKS_BUILD)/$*/equiv RTL_FILES="$(RTL_FILES)"
