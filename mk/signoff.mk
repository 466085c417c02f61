# Sign-off of mre and of revision B, release 1.1, of the 1 GHz grade, release
# 1.2, and of the grade's revision B, release 1.3

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/mre.toml
SIGNOFF_CONFIGS = signoff/mre.toml signoff/mre_revb.toml signoff/mre_1g.toml signoff/mre_1g_revb.toml
SIGNOFF_CORES = 8

.PHONY: signoff release-bars signoff-quick signoff-early

# Whole sign-off
# The ECO starts from both revisions' 1.0 layouts, which it builds first
# (final for the base, eco for revision B), and then writes release 1.1's
# layouts and hand-off views. The grade is laid out from its own synthesis
# and gets its views too, and revision B's ECO then runs on the grade's
# layout and writes its own views. Each configuration runs alone, since one run
# takes most of the machine. Our own checks run even when sign-off or
# another check fails, and any failure fails the target. The release bars
# follow once everything has passed. The sign-off runs
# keep $(MAKE) off their line, so that make -n prints them and does not
# start them.
SIGNOFF_STATUS = build/signoff/make.status

signoff: eco2 eco2-views grade grade-revb grade-revb-views
	mkdir -p $(dir $(SIGNOFF_STATUS))
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_CORES) || status=1; \
	done; \
	echo $$status > $(SIGNOFF_STATUS)
	$(MAKE) -k --no-print-directory checks eco-checks eco2-checks eco2-equiv grade-checks grade-equivalence \
	  grade-revb-checks grade-revb-equivalence \
	  || echo 1 > $(SIGNOFF_STATUS)
	@if [ "$$(cat $(SIGNOFF_STATUS))" != 0 ]; then \
	  echo "make signoff: a sign-off run or an own check failed, so the release bars were not run"; exit 1; \
	fi
	$(MAKE) --no-print-directory release-bars

# The release bars of every configuration, after a whole sign-off on the same
# build, each with a folder of its own so that the sign-off reports stay
release-bars:
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_CORES) --release --out build/signoff/$$name.release || status=1; \
	done; \
	exit $$status

# Quick groups for CI: no layout needed
signoff-quick:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mre.quick

# Constraints and taps on the placed DEF
signoff-early: early
