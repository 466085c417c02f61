# Setup slack by unit and path kind, included by the top Makefile after tools/tools.mk

HISTOGRAM_BUILD = $(CURDIR)/build/checks/histogram
HISTOGRAM_DEF ?= $(CURDIR)/build/mre_eco2/final/mre.def
HISTOGRAM_SPEF ?= $(CURDIR)/build/mre_eco2/final/mre_slow.spef
HISTOGRAM_SDC ?= constraints/mre_1g_func.sdc
HISTOGRAM_CORNER ?= SS
# Outputs are named after the constraints, so that the same layout can be
# measured at another period beside the first, as in
# make slack-histogram HISTOGRAM_SDC=constraints/mre_func.sdc
HISTOGRAM_STEM = $(HISTOGRAM_BUILD)/$(basename $(notdir $(HISTOGRAM_SDC)))

.PHONY: slack-histogram test-histogram

# The layout is no prerequisite, so that measuring it never starts a
# rebuild; the script fails on a file it can't read.
slack-histogram: $(HISTOGRAM_SDC) scripts/slack_histogram.tcl
	@mkdir -p $(HISTOGRAM_BUILD)
	@MRE_DEF=$(HISTOGRAM_DEF) MRE_SDC=$(HISTOGRAM_SDC) MRE_SPEF=$(HISTOGRAM_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MRE_CORNER=$(HISTOGRAM_CORNER) MRE_HISTOGRAM_TSV=$(HISTOGRAM_STEM).tsv MRE_HISTOGRAM_REPORT=$(HISTOGRAM_STEM).rpt \
	  openroad -no_init -threads 4 -exit scripts/slack_histogram.tcl > $(HISTOGRAM_STEM).log 2>&1; \
	status=$$?; \
	if grep -q '^Setup slack at corner' $(HISTOGRAM_STEM).log; then \
	  sed -n '/^Setup slack at corner/,/^slack_histogram: [A-Z]*/p' $(HISTOGRAM_STEM).log; \
	else \
	  grep '^slack_histogram: ' $(HISTOGRAM_STEM).log || tail -5 $(HISTOGRAM_STEM).log; \
	fi; \
	if [ $$status -eq 0 ] && ! tail -1 $(HISTOGRAM_STEM).log | grep -q '^slack_histogram: DONE'; then status=1; fi; \
	exit $$status

# The histogram must fail on a design that it can't time or classify
test-histogram:
	$(PYTHON) -m pytest -q tests/test_histogram.py
