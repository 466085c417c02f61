# What CI runs on every landing
CI_OUT = build/ci

.PHONY: ci ci-signoff ci-model

ci-signoff:
	rm -rf $(CI_OUT)/signoff
	signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff

ci-model:
	$(PYTHON) -m pytest -q model tests

ci: ci-signoff ci-model
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) equivalence
