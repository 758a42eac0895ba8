SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/ec_engine.toml
THREADS ?= 4
ACC_SLOTS ?= 4

.PHONY: all cases test-model bench check early signoff clean

all: place

# REFERENCE MODEL AND CASES
cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) model/test_model.py

# BENCH
bench:
	tb/run_bench.sh build/tb

# SIGN-OFF
check:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/check

early: place
	signoff run $(CONFIG) --early build/flow/4_place.odb --out build/signoff/early

signoff:
	signoff run $(CONFIG) --out build/signoff/full

clean:
	rm -rf build/flow build/tb build/signoff

-include flow/flow.mk
-include flow/route.mk
-include scripts/checks.mk
