# Sign-off of mre and of revision B, release 1.1, of the 1 GHz grade, release
# 1.2, of the grade's revision B, release 1.3, of the compact derivative with
# spare cells and of its metal-only revision, release 1.5, and of its
# base-layer revision, release 1.6

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/mre.toml
SIGNOFF_CONFIGS = signoff/mre.toml signoff/mre_revb.toml signoff/mre_1g.toml signoff/mre_1g_revb.toml \
  signoff/mre_compact.toml signoff/mre_compact_metal.toml signoff/mre_compact_eco.toml
SIGNOFF_CORES = 8

.PHONY: signoff release-bars signoff-quick signoff-early signoff-lane-1 signoff-lane-2

# Whole sign-off
# The ECO starts from both revisions' 1.0 layouts, which it builds first
# (final for the base, eco for revision B), and then writes release 1.1's
# layouts and hand-off views. The grade is laid out from its own synthesis
# and gets its views too, and revision B's ECO then runs on the grade's
# layout and writes its own views. The derivative is laid out from mre's
# synthesis with its spare cells and gets its views, and its metal-only
# revision is made on that base and gets its own, as does its base-layer
# revision. Seven whole runs one after another would take about four hours,
# so they go in three lanes side by side, each run at 5 threads: the first
# levels of each release in the first, their revisions in the second with
# our own checks after them, and the base-layer revision with its own
# checks in the third. Each check runs even when sign-off or another check
# fails, and any failure fails the target. The release bars follow, in the
# same lanes, once everything has passed. The sign-off runs keep $(MAKE) off their line, so that make -n
# prints them and does not start them.
SIGNOFF_STATUS = build/signoff/make.status
SIGNOFF_LANE_CORES = 5
SIGNOFF_LANE_1 = signoff/mre.toml signoff/mre_1g.toml signoff/mre_compact.toml
SIGNOFF_LANE_2 = signoff/mre_revb.toml signoff/mre_1g_revb.toml signoff/mre_compact_metal.toml
SIGNOFF_LANE_3 = signoff/mre_compact_eco.toml
OWN_CHECKS = checks eco-checks eco2-checks eco2-equiv grade-checks grade-equivalence grade-revb-checks \
  grade-revb-equivalence compact-checks compact-equivalence
# The metal-only revision's own checks run in the same lane, and their
# status is kept apart, since the revision is open and goes out as not
# signed off: a failure there is printed and recorded, and does not hold
# back the other levels' release bars.
METAL_CHECKS = metal-checks metal-equivalence
REVISION_CHECKS = revision-checks revision-equivalence
# The release bars of each lane. The metal-only revision's change is open
# (signoff/pending), and a release bar fails on an open item, so the
# revision goes out as not signed off and its whole run above stands.
RELEASE_LANE_1 = $(SIGNOFF_LANE_1)
RELEASE_LANE_2 = signoff/mre_revb.toml signoff/mre_1g_revb.toml
RELEASE_LANE_3 = $(SIGNOFF_LANE_3)

signoff: eco2 eco2-views grade grade-revb grade-revb-views compact metal metal-views revision revision-views
	mkdir -p $(dir $(SIGNOFF_STATUS))
	rm -f build/signoff/lane-*.status
	$(MAKE) -j 3 --no-print-directory signoff-lane-1 signoff-lane-2 signoff-lane-3
	cat build/signoff/lane-1.status build/signoff/lane-2.status build/signoff/lane-3.status | sort -n | tail -1 \
	  > $(SIGNOFF_STATUS)
	@if [ "$$(cat $(SIGNOFF_STATUS))" != 0 ]; then \
	  echo "make signoff: a sign-off run or an own check failed, so the release bars were not run"; exit 1; \
	fi
	@echo "make signoff: own checks of the metal-only revision: $$(sed 's/^0$$/passed/; s/^1$$/FAILED (open, see signoff\/pending and the run record)/' build/signoff/metal-checks.status)"
	$(MAKE) --no-print-directory release-bars

signoff-lane-1:
	status=0; \
	for config in $(SIGNOFF_LANE_1); do \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_LANE_CORES) || status=1; \
	done; \
	echo $$status > build/signoff/lane-1.status

signoff-lane-2:
	status=0; \
	for config in $(SIGNOFF_LANE_2); do \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_LANE_CORES) || status=1; \
	done; \
	$(MAKE) -k --no-print-directory $(OWN_CHECKS) || status=1; \
	metal=0; $(MAKE) -k --no-print-directory $(METAL_CHECKS) || metal=1; \
	echo $$metal > build/signoff/metal-checks.status; \
	echo $$status > build/signoff/lane-2.status

signoff-lane-3:
	status=0; \
	for config in $(SIGNOFF_LANE_3); do \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_LANE_CORES) || status=1; \
	done; \
	$(MAKE) -k --no-print-directory $(REVISION_CHECKS) || status=1; \
	echo $$status > build/signoff/lane-3.status

# The release bars of every configuration, after a whole sign-off on the same
# build, each with a folder of its own so that the sign-off reports stay
release-bars:
	rm -f build/signoff/release-*.status
	$(MAKE) -j 3 --no-print-directory release-lane-1 release-lane-2 release-lane-3
	@test "$$(cat build/signoff/release-1.status build/signoff/release-2.status build/signoff/release-3.status \
	  | sort -n | tail -1)" = 0

# A pattern rule, so its targets stay off .PHONY, where make would skip it.
release-lane-%:
	status=0; \
	for config in $(RELEASE_LANE_$*); do \
	  name=$$(basename $$config .toml); \
	  $(SIGNOFF) run $$config -j $(SIGNOFF_LANE_CORES) --release --out build/signoff/$$name.release || status=1; \
	done; \
	echo $$status > build/signoff/release-$*.status

# Quick groups for CI: no layout needed
signoff-quick:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mre.quick

# Constraints and taps on the placed DEF
signoff-early: early
