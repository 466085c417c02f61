# Sign-off of mre and of its ECO revisions

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/mre.toml
SIGNOFF_CORES = 4

# An ECO revision has its own configuration, signoff/mre_NAME.toml, and its
# database is built by the target eco-NAME.
ECO_CONFIGS = $(filter-out %.limits.toml,$(wildcard signoff/mre_*.toml))
ECO_NAMES = $(patsubst signoff/mre_%.toml,%,$(ECO_CONFIGS))

.PHONY: signoff signoff-quick signoff-early

# Whole sign-off
# final builds every stage to the routed DEF and the GDS, views the hand-off
# views. Each configuration runs alone, since one run takes most of the
# machine. Our own checks, revision B's with the equivalence of its netlist,
# run even when sign-off or another check fails, and any failure fails the
# target. The sign-off runs keep $(MAKE) off their line, so that
# make -n prints them and does not start them.
SIGNOFF_STATUS = build/signoff/make.status

signoff: final views $(addprefix eco-,$(ECO_NAMES))
	mkdir -p $(dir $(SIGNOFF_STATUS))
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	for config in $(ECO_CONFIGS); do \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_CORES) || status=1; \
	done; \
	echo $$status > $(SIGNOFF_STATUS)
	$(MAKE) -k --no-print-directory checks $(if $(ECO_NAMES),eco-checks eco-equiv)
	exit $$(cat $(SIGNOFF_STATUS))

# Quick groups for CI: no layout needed
signoff-quick:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mre.quick

# Constraints and taps on the placed DEF
signoff-early: early
