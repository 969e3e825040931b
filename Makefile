# Witham-BTS build

SHELL := /bin/bash
CONFIG := signoff/witham_bts.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include scripts/checks.mk
include scripts/function.mk

.PHONY: test bench function early signoff

# Continuous integration: function, placement, the bench with two lanes,
# constraints, floorplan, die and pins, and own checks
TEST_STEPS := function place bench-lanes2 check-bench-lanes2-selftest early check-floorplan check-pins-place \
  check-pins-selftest check-four-state check-four-state-rtl check-selftest check-scan-shift-place \
  check-scan-shift-selftest check-memory-model-selftest
TEST_JOBS := 3

# Run three steps at a time, the sign-off bench first. It spends most of its
# time compiling one large bench file, so the placement, the two-lane bench
# and the own checks fit beside it within 15 cores.
test:
	$(MAKE) --no-print-directory -j$(TEST_JOBS) --output-sync=target $(TEST_STEPS)

# Bench only, for quick work on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Lock, design, bench, coverage and mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(SIGNOFF_OUT)/early

# Full build, its hand-off views, the whole sign-off run, recorded in
# runs/signoff.csv, and the own checks on the routed design and its views,
# which read that run's parasitics, activity and slack. Every part runs, and
# any failing fails.
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(CONFIG) --record --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory routed-checks || status=1; \
	exit $$status

# Own checks on the final database, netlist and views, each run even when one
# before it fails
.PHONY: routed-checks
ROUTED_CHECKS := routed-floorplan routed-four-state check-scan-shift check-pins-lef check-pins-lef-selftest \
  measure-routed check-measure-selftest compare-slack check-compare-slack-selftest check-signoff-timing-selftest \
  clock-estimate check-clock-estimate-selftest check-views check-views-selftest check-level-mask-selftest
routed-checks:
	@failed=""; \
	for check in $(ROUTED_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "routed checks: failed:$$failed"; exit 1; fi; \
	echo "routed checks: all $(words $(ROUTED_CHECKS)) pass"

.PHONY: routed-floorplan routed-four-state
routed-floorplan: $(FLOW_BUILD)/final/witham_bts.gds
	CHECK_ODB=$(FLOW_BUILD)/final/witham_bts.odb CHECK_FLOORPLAN_ODB=$(FLOW_BUILD)/2_1_floorplan.odb \
	  CHECK_REPORT=runs/routed_floorplan_check.txt openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

routed-four-state: $(FLOW_BUILD)/final/witham_bts.gds
	NETLIST=$(FLOW_BUILD)/final/witham_bts.v FOUR_STATE_DIR=build/four_state_final scripts/four_state.sh

# Layout pictures for the README, from the final stage's picture of the GDS,
# and the routed clock tree drawn from the final database
.PHONY: pictures
pictures: $(FLOW_BUILD)/final/witham_bts.gds
	cp $(FLOW_BUILD)/reports/final.png runs/layout_routed.png
	convert runs/layout_routed.png -resize 480x240 runs/layout_small.png
	CLOCK_PICTURE_ODB=$(FLOW_BUILD)/final/witham_bts.odb CLOCK_PICTURE=runs/clock_tree.png \
	  openroad -python -no_init -exit scripts/clock_picture.py
