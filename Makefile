# Lewis-PCR build

SIGNOFF_CONFIG := signoff/lewis_pcr.toml
PYTHON ?= python3
OUT := build/signoff

.PHONY: all check cases bench signoff signoff-early lock clean

all: check

include flow/flow.mk
include tests/own_checks.mk

PLACED_ODB := build/flow/results/3_place.odb

# test inputs and expected results from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# lock, design, bench, coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/bench

# constraints and taps on the placed database
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(OUT)/early

# what every landing runs
check: bench xreset-sim xreset-selftest place check-floorplan check-floorplan-selftest signoff-early

# the whole sign-off run on the routed design
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out $(OUT)/full

lock:
	signoff lock

clean:
	rm -rf build/flow build/signoff
