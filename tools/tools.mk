# Tool commands and options of the mre flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LAYOUT_THREADS = 8
PYTHON ?= python3

# Synthesis
GATESYN = gatesyn
SYNTH = PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(LAYOUT_THREADS) $(GATESYN) tools/synth.tcl

# Mapping of a metal-only change onto the spare gates (mk/metal.mk)
MAP_TO_SPARES = PLATFORM_DIR=$(PLATFORM_DIR) $(GATESYN) tools/spare_map.tcl

# Place and route: the ORFS flow with laypnr as its OpenROAD
OPENROAD_EXE = /usr/local/bin/laypnr
FLOW_CONFIG ?= flow/config.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(MRE_BUILD)/orfs \
  MRE_BUILD=$(MRE_BUILD) \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  NUM_CORES=$(LAYOUT_THREADS)
# Clock tree options of laypnr's own, which flow/config.mk appends to
# CTS_ARGS. Its tree builder spends skew on timing unless -max_skew bounds
# it: 40 ps is 3.6% of the period. The slew aim of 60 ps at SS keeps clock
# pins well under sign-off's 60 ps at typical, and the tree has buffers only,
# so that the macro clock pins can be hung below a tree buffer.
LAYOUT_CTS_OPTIONS = -no_inverters -max_skew 40 -max_slew 60
ORFS += MRE_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)"
# The same flow command with no level's settings, for stages that name
# their own configuration and folders whatever LEVEL the make call has
ORFS_SESSION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPENROAD_EXE) \
  MRE_CTS_OPTIONS="$(LAYOUT_CTS_OPTIONS)"
# A session of our own on a saved stage
LAYOUT = $(OPENROAD_EXE) -no_init -threads $(LAYOUT_THREADS) -exit
# laypnr draws no pictures and OpenROAD can't read laypnr's databases, so
# pictures come from OpenROAD on the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(LAYOUT_THREADS) -exit

# Messages in the layout logs that fail the CI flow
LAYOUT_LOG_FAULTS = tools/layout_faults.txt

# Simulation
POPPY = poppy
SIMULATE = $(POPPY) sim

# Prover of the ECO patch finder (eco/find_patch.py), which reads it from the
# environment
ECO_PROVER = yosys
export ECO_PROVER

# Equivalence
# The includer sets MRE_BUILD and RTL_FILES.
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the resolved folder with its inputs one level below.
EQCHECK = eqcheck
EQCHECK_BUDGET_S = 3600
EQUIV_DIR = $(MRE_BUILD)/equiv
MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64,$(LIB_DIR)/$(macro).lib)
EQCHECK_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*)) $(MACRO_LIBS)

# The placed netlist against the RTL, with scan held off and the scan
# outputs taken off both sides. The macros and the kit's clock gate are
# library cells to the reference, so both sides compare them at their pins.
$(EQUIV_DIR)/pass: $(MRE_BUILD)/place/mre.v $(MRE_BUILD)/synth/mre.v tools/eqcheck/job.yaml tools/eqcheck/remove_port.py $(RTL_FILES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top mre $(foreach lib,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/remove_port.py scan_out $(MRE_BUILD)/place/mre.v $(EQUIV_DIR)/in/net.v
	cp -r $(MRE_BUILD)/synth/hints $(EQUIV_DIR)/in/hints
	sed -e 's|@LIBS@|$(foreach lib,$(EQCHECK_LIBS),"$(lib)",)|; s|, *\]|]|' \
	  -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.log || tail -20 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved equivalent"; exit 1; fi
	touch $@
