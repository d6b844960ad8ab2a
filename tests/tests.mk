# ============================================================================
# tests.mk : model, unit, bench and function checks
# ============================================================================

UNITS    := front scan peak solver
SIGNOFF_JOBS ?= 8

.PHONY: test model units bench function vectors

# Model tests and the vectors' freshness
model:
	python3 -m pytest -q -p no:cacheprovider tests/model tests/unit/front/test_front_models.py

# Unit benches against their bit-accurate models
units:
	for unit in $(UNITS); do $(MAKE) -C tests/unit/$$unit || exit 1; done

# Top-level bench, every run
bench:
	tclsh tb/run_bench.tcl

# Lock, design, bench, coverage and mutants as sign-off judges them
function: eco-design
	signoff run signoff/kittery_doa.toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function -j $(SIGNOFF_JOBS)

# The bench's vectors, from the model
vectors:
	python3 tests/gen_cases.py
