# Checks of our own beside the sign-off, included by the top Makefile after tools/tools.mk

CHECKS_BUILD = $(CURDIR)/build/checks
CHECK_RESULTS = $(MRE_BUILD)/orfs/results/asap7/mre/base
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CHECK_OPENROAD = openroad -no_init -threads 4 -exit

SYNTH_NETLIST = $(MRE_BUILD)/synth/mre.v
PLACED_NETLIST = $(MRE_BUILD)/place/mre.v
PLACED_DEF = $(MRE_BUILD)/place/mre.def
SCAN_CHAINS ?= $(MRE_BUILD)/scan/chains.json

# Inputs of each check. Later stages are given on the command line, as in
# make instance-count COUNT_DEF=build/checks/def/5_2_route.def
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
VT_DESIGN ?= $(SYNTH_NETLIST)
COUNT_DEF ?= $(PLACED_DEF)
SCAN_NETLIST ?= $(PLACED_NETLIST)
POWER_NETLIST ?= $(SYNTH_NETLIST)
POWER_CORNER ?= TT
POWER_SPEF ?=
POWER_SDC ?= constraints/mre_func.sdc
CLOCK_DEF ?= $(CHECKS_BUILD)/def/4_cts.def
CLOCK_SDC ?= constraints/mre_func.sdc
CLOCK_CORNERS ?= SS FF
# Parasitics of a routed design at each corner, as CLOCK_SPEF_SS and
# CLOCK_SPEF_FF; without them the placement is estimated.

.PHONY: checks checks-early xcheck vt-share instance-count scan-shift idle-power clock-report macro-clock-slack \
  status-meet test-checks

# Every check on the final design, and the five that run before the clock
# tree on the synthesized and placed design. Each check runs even when
# another fails, and any failure fails the target.
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# The final design is release 1.1's: the 1.0 layout with the ECO, which has
# its own chain description. The ECO keeps no routed database before fill,
# so the count reads the final DEF, whose fill and decap cells the script
# leaves out. On the 1.0 layout both DEFs give 51,348.
FINAL_DIR = $(CURDIR)/build/mre_eco2/final
FINAL_CHAINS = $(CURDIR)/build/mre_eco2/scan/chains.json

checks: $(FINAL_DIR)/mre.def
	@status=0; \
	$(CHECKS_MAKE) xcheck vt-share scan-shift XCHECK_NETLIST=$(FINAL_DIR)/mre.v VT_DESIGN=$(FINAL_DIR)/mre.def \
	  SCAN_NETLIST=$(FINAL_DIR)/mre.v SCAN_CHAINS=$(FINAL_CHAINS) || status=1; \
	$(CHECKS_MAKE) instance-count COUNT_DEF=$(FINAL_DIR)/mre.def || status=1; \
	$(CHECKS_MAKE) idle-power POWER_NETLIST=$(FINAL_DIR)/mre.v POWER_CORNER=SS POWER_SPEF=$(FINAL_DIR)/mre_slow.spef \
	  || status=1; \
	$(CHECKS_MAKE) clock-report CLOCK_DEF=$(FINAL_DIR)/mre.def CLOCK_SPEF_SS=$(FINAL_DIR)/mre_slow.spef \
	  CLOCK_SPEF_FF=$(FINAL_DIR)/mre_fast.spef || status=1; \
	$(CHECKS_MAKE) macro-clock-slack MACRO_SLACK_DEF=$(FINAL_DIR)/mre.def MACRO_SLACK_SPEF=$(FINAL_DIR)/mre_slow.spef \
	  MACRO_SLACK_SPEF_FF=$(FINAL_DIR)/mre_fast.spef || status=1; \
	$(CHECKS_MAKE) status-meet || status=1; \
	exit $$status

checks-early:
	@status=0; \
	for target in xcheck vt-share instance-count scan-shift idle-power; do \
	  $(CHECKS_MAKE) $$target || status=1; \
	done; \
	exit $$status

# A stage's database as DEF, for OpenROAD
$(CHECKS_BUILD)/def/%.def: $(CHECK_RESULTS)/%.odb tools/odb_to_def.tcl
	@mkdir -p $(@D)
	MRE_ODB=$< MRE_DEF=$@ $(OPENROAD_EXE) -no_init -threads 4 -exit tools/odb_to_def.tcl > $(@:.def=.log) 2>&1 \
	  || { tail -20 $(@:.def=.log); exit 1; }

# Four-state reset check on the RTL and on a netlist
xcheck: $(XCHECK_NETLIST)
	$(PYTHON) scripts/xcheck --rtl $(DESIGN_JSON) --cells $(CELL_MODELS) --work $(CHECKS_BUILD)/xcheck/rtl
	$(PYTHON) scripts/xcheck --netlist $(XCHECK_NETLIST) --cells $(CELL_MODELS) --work $(CHECKS_BUILD)/xcheck/netlist

# SLVT share of a netlist or DEF
vt-share: $(VT_DESIGN)
	$(PYTHON) scripts/vt_share.py $(VT_DESIGN)

# Standard-cell instances before fill, against the planned count
instance-count: $(COUNT_DEF)
	$(PYTHON) scripts/instance_count.py $(COUNT_DEF)

# Scan shift through every chain of the stitched netlist
scan-shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --cells $(CELL_MODELS) \
	  --work $(CHECKS_BUILD)/scan

# Idle power against full load in the workload run (a few minutes)
idle-power: $(POWER_NETLIST)
	$(PYTHON) scripts/idle_power --netlist $(POWER_NETLIST) --cells $(CELL_MODELS) --platform $(PLATFORM_DIR) \
	  --design $(DESIGN_JSON) --sdc $(POWER_SDC) --corner $(POWER_CORNER) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --work $(CHECKS_BUILD)/power

# Clock insertion delay, skew and root-gate enable slack at each corner, once
# the tree exists. Every corner runs even when another fails.
define clock_corner
MRE_DEF=$(CLOCK_DEF) MRE_SDC=$(CLOCK_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MRE_CORNER=$(1) \
  $(if $(CLOCK_SPEF_$(1)),MRE_SPEF=$(CLOCK_SPEF_$(1))) \
  $(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECKS_BUILD)/clock/$(1).log 2>&1 || status=1; \
if grep -q '^Clock report' $(CHECKS_BUILD)/clock/$(1).log; then \
  sed -n '/^Clock report/,/^clock_report: [A-Z]* at corner/p' $(CHECKS_BUILD)/clock/$(1).log; \
else \
  tail -5 $(CHECKS_BUILD)/clock/$(1).log; \
fi;
endef

clock-report: $(CLOCK_DEF)
	@mkdir -p $(CHECKS_BUILD)/clock
	@status=0; $(foreach corner,$(CLOCK_CORNERS),$(call clock_corner,$(corner))) exit $$status

# Clock arrival, setup and hold slack at each macro clock pin, on the final
# layout at SS, and hold again at FF when its parasitics are given (an empty
# MACRO_SLACK_SPEF_FF leaves FF out). Each corner is a session of its own,
# because a session with both corners' libraries mixes their views.
MACRO_SLACK_DEF ?= $(FINAL_DIR)/mre.def
MACRO_SLACK_SPEF ?= $(FINAL_DIR)/mre_slow.spef
MACRO_SLACK_SPEF_FF ?= $(FINAL_DIR)/mre_fast.spef
# Planned clock offsets of the macros at SS, as a TSV of instance, clock pin,
# offset and tolerance in ps. FF is held to no plan.
MACRO_SLACK_OFFSETS ?=

define macro_slack_corner
MRE_DEF=$(MACRO_SLACK_DEF) MRE_SDC=$(CLOCK_SDC) PLATFORM_DIR=$(PLATFORM_DIR) MRE_CORNER=$(1) \
  $(if $(2),MRE_SPEF=$(2)) $(if $(3),MRE_MACRO_OFFSETS=$(3)) \
  $(CHECK_OPENROAD) scripts/macro_clock_slack.tcl > $(CHECKS_BUILD)/clock/macro_slack_$(1).log 2>&1 || status=1; \
if grep -q '^Macro clock pins at' $(CHECKS_BUILD)/clock/macro_slack_$(1).log; then \
  sed -n '/^Macro clock pins at/,/^macro_clock_slack: [A-Z]* at corner/p' $(CHECKS_BUILD)/clock/macro_slack_$(1).log; \
else \
  tail -5 $(CHECKS_BUILD)/clock/macro_slack_$(1).log; \
fi;
endef

macro-clock-slack: $(MACRO_SLACK_DEF) $(MACRO_SLACK_SPEF) $(MACRO_SLACK_SPEF_FF) $(MACRO_SLACK_OFFSETS)
	@mkdir -p $(CHECKS_BUILD)/clock
	@status=0; $(call macro_slack_corner,SS,$(MACRO_SLACK_SPEF),$(MACRO_SLACK_OFFSETS)) \
	$(if $(MACRO_SLACK_SPEF_FF),$(call macro_slack_corner,FF,$(MACRO_SLACK_SPEF_FF))) exit $$status

# The STATUS drop flags where a drop meets the clearing write in one cycle,
# which the ports can't show: the status test with its monitor, on the RTL
status-meet:
	$(PYTHON) scripts/status_meet.py --work $(CHECKS_BUILD)/status_meet

# Every check must fail on its bad input in tests/cases.
test-checks:
	$(PYTHON) -m pytest -q tests/test_checks.py
