# Witham-BTS build

SHELL := /bin/bash
CONFIG := signoff/witham_bts.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include scripts/checks.mk

.PHONY: test bench function early signoff

# Continuous integration: function, placement, constraints, floorplan, own checks
test: function place early check-floorplan check-four-state check-four-state-rtl check-selftest \
  check-scan-shift-place check-scan-shift-selftest

# Bench only, for quick work on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Lock, design, bench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(SIGNOFF_OUT)/early

# Full build, the own checks on the routed design, and the whole sign-off run,
# recorded in runs/signoff.csv. Both parts run, and either failing fails.
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory routed-checks || status=1; \
	signoff run $(CONFIG) --record --out $(SIGNOFF_OUT)/full || status=1; \
	exit $$status

# Own checks on the final database and netlist
.PHONY: routed-checks
routed-checks:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FLOW_BUILD)/final/witham_bts.odb \
	  CHECK_REPORT=runs/routed_floorplan_check.txt
	$(MAKE) --no-print-directory check-four-state NETLIST=$(FLOW_BUILD)/final/witham_bts.v
	$(MAKE) --no-print-directory check-scan-shift
	$(MAKE) --no-print-directory measure-routed
	$(MAKE) --no-print-directory check-measure-selftest
