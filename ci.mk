# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the summary line counts them.
CI_STEPS := model-test bench-mlse_tile bench-mlse_top flow gate-mlse_tile gate-mlse_top \
  equiv-mlse_tile equiv-mlse_top equiv-mutant early-mlse_tile early-mlse_top

ci:
	python3 scripts/ci.py $(CI_STEPS)

# MODEL AND CHECK SCRIPTS
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_checks.py tests/test_layout_scripts.py

# SIGN-OFF GROUPS ON THE SOURCES
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_$* -j $(THREADS)

# CONSTRAINTS AND TAPS ON THE PLACED LEVELS
early-%: build/%/place.odb
	signoff run signoff/$*.toml --early build/$*/place.def --out build/ci/early_$* -j $(THREADS)

# ROUTING AND TIMING GATES ON THE LAST STAGE
# Negative slack or router markers pass only where signoff/pending lists them.
gate_macros_mlse_tile :=
gate_macros_mlse_top := $(SRAMS) mlse_tile

gate-%: build/%/final.odb scripts/flow_gate.py
	python3 scripts/flow_gate.py --level $* --macros "$(gate_macros_$*)"

.PHONY: ci model-test

# WHOLE SIGN-OFF
# Every level from the sources to GDS, the sign-off command on each level,
# then the project's own checks on the final layouts. Outside CI.
signoff: flow
	$(MAKE) -k signoff-mlse_tile signoff-mlse_top checks flat-timing power-runs power-ratios handoff-check handoff-check-bad

signoff-%:
	signoff run signoff/$*.toml -j $(THREADS)

.PHONY: signoff
