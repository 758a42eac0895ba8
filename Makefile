SHELL := /bin/bash
PYTHON ?= python3
CONFIG := signoff/ec_engine.toml
THREADS ?= 4
ACC_SLOTS ?= 5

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

# The whole sign-off rebuilds the layout if needed, then runs the command and
# the project's own checks on the final views, and writes the hand-off views.
# The run renews runs/signoff.csv, which is committed with the run's record.
# Every step runs even when an earlier one fails, and the target fails if any
# did.
signoff: build/flow/6_final.gds
	status=0; \
	signoff run $(CONFIG) --record --out build/signoff/full || status=1; \
	$(MAKE) check-layout || status=1; \
	$(MAKE) check-floorplan || status=1; \
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/xcheck build/flow/6_final.v \
	  --chain-file build/flow/reports/scan_chains.txt --out build/checks/xcheck_final || status=1; \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py build/flow/6_final.v \
	  build/flow/reports/scan_chains.txt build/checks/scan_shift || status=1; \
	$(MAKE) check-hotspot || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/tb build/signoff

-include flow/flow.mk
-include flow/route.mk
-include flow/views.mk
-include scripts/checks.mk
