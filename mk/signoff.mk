# Sign-off of mre and of revision B, release 1.1

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/mre.toml
SIGNOFF_CONFIGS = signoff/mre.toml signoff/mre_revb.toml
SIGNOFF_CORES = 4

.PHONY: signoff signoff-quick signoff-early

# Whole sign-off
# The ECO starts from both revisions' 1.0 layouts, which it builds first
# (final for the base, eco for revision B), and then writes release 1.1's
# layouts and hand-off views. Each configuration runs alone, since one run
# takes most of the machine. Our own checks run even when sign-off or
# another check fails, and any failure fails the target. The sign-off runs
# keep $(MAKE) off their line, so that make -n prints them and does not
# start them.
SIGNOFF_STATUS = build/signoff/make.status

signoff: eco2 eco2-views
	mkdir -p $(dir $(SIGNOFF_STATUS))
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_CORES) || status=1; \
	done; \
	echo $$status > $(SIGNOFF_STATUS)
	$(MAKE) -k --no-print-directory checks eco-checks eco2-checks eco2-equiv
	exit $$(cat $(SIGNOFF_STATUS))

# Quick groups for CI: no layout needed
signoff-quick:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mre.quick

# Constraints and taps on the placed DEF
signoff-early: early
