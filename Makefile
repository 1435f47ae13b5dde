# Lewis-PCR build

SIGNOFF_CONFIG := signoff/lewis_pcr.toml
PYTHON ?= python3
OUT := build/signoff

.PHONY: all check cases bench signoff signoff-early lock clean

all: check

include flow/flow.mk
include tests/own_checks.mk
include flow/checks.mk
include flow/unit_sizes.mk
include flow/handoff.mk
include eco/eco.mk

PLACED_ODB := build/flow/results/3_place.odb

# test inputs and expected results from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# lock, design, bench, coverage and mutants of the frozen RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/bench

# constraints and taps on the placed database
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(OUT)/early

# what every landing runs
# The flow comes first, so that make -j2 runs the bench of the patched RTL beside it.
check: place eco-bench eco-xreset xreset-selftest check-matching check-matching-selftest check-floorplan check-floorplan-selftest \
	signoff-early

# The whole level from a clean checkout: the flow, its timing ECO and the start commit ECO to GDS, the sign-off
# run of the patched design and the own checks. Every check runs even after a failure, and the target fails if
# any of them did. Sign-off and the checks read the start commit ECO's final database, netlist and parasitics.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=

signoff: eco-start
	$(MAKE) eco-signoff

lock:
	signoff lock

clean:
	rm -rf build/flow build/signoff build/eco
