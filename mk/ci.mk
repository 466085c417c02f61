# What CI runs on every landing
CI_OUT = build/ci

.PHONY: ci ci-signoff ci-signoff-grade ci-signoff-grade-revb ci-signoff-compact ci-signoff-metal ci-signoff-revision \
  ci-model

ci-signoff:
	rm -rf $(CI_OUT)/signoff
	signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff

# The 1 GHz grade's bench runs at the grade's period.
ci-signoff-grade:
	rm -rf $(CI_OUT)/signoff_1g
	signoff run signoff/mre_1g.toml --only lock,design,bench --out $(CI_OUT)/signoff_1g

# Revision B of the grade: its lock and design checks
ci-signoff-grade-revb:
	rm -rf $(CI_OUT)/signoff_1g_revb
	signoff run signoff/mre_1g_revb.toml --only lock,design --out $(CI_OUT)/signoff_1g_revb

# The compact derivative: its lock and design checks
ci-signoff-compact:
	rm -rf $(CI_OUT)/signoff_compact
	signoff run signoff/mre_compact.toml --only lock,design --out $(CI_OUT)/signoff_compact

# The metal-only revision: the patched copy of the sources, its lock and
# design checks, the patched bench and the patched model's tests
ci-signoff-metal: metal-source
	rm -rf $(CI_OUT)/signoff_metal
	signoff run signoff/mre_compact_metal.toml --only lock,design,bench --out $(CI_OUT)/signoff_metal
	$(PYTHON) -m pytest -q build/mre_compact_metal/source/model

# The base-layer revision reads the same patched copy: its lock and design
# checks
ci-signoff-revision: metal-source
	rm -rf $(CI_OUT)/signoff_revision
	signoff run signoff/mre_compact_eco.toml --only lock,design --out $(CI_OUT)/signoff_revision

ci-model:
	$(PYTHON) -m pytest -q model tests

ci: ci-signoff ci-signoff-grade ci-signoff-grade-revb ci-signoff-compact ci-signoff-metal ci-signoff-revision ci-model
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) equivalence
	$(MAKE) grade-ci-flow
	$(MAKE) grade-early
	$(MAKE) grade-equivalence
	$(MAKE) compact-ci-flow
	$(MAKE) compact-early
