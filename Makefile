# Witham-BTS build

SHELL := /bin/bash
CONFIG := signoff/witham_bts.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include scripts/checks.mk

.PHONY: test bench function early signoff

# Continuous integration: function, placement, constraints, floorplan, own checks
test: function place early check-floorplan check-four-state check-four-state-rtl check-selftest

# Bench only, for quick work on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Lock, design, bench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(SIGNOFF_OUT)/early

# Full build and sign-off
signoff: final
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/full
