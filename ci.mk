# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the summary line counts them.
CI_STEPS := model-test bench-mlse_tile bench-mlse_top flow tile-final tile-views tile-abstract-check \
  equiv-mlse_tile equiv-mlse_top equiv-mutant \
  early-mlse_tile early-mlse_top tile-check top-check

ci:
	python3 scripts/ci.py $(CI_STEPS)

# MODEL AND CHECK SCRIPTS
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_checks.py

# SIGN-OFF GROUPS ON THE SOURCES
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants --out build/ci/signoff_$* -j $(THREADS)

# CONSTRAINTS AND TAPS ON THE PLACED LEVELS
early-%: build/%/place.odb
	signoff run signoff/$*.toml --early build/$*/place.def --out build/ci/early_$* -j $(THREADS)

.PHONY: ci model-test
