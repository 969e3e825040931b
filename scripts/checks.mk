# Witham-BTS own checks

FLOW_BUILD ?= build/witham_bts
CHECK_ODB ?= $(FLOW_BUILD)/3_place.odb
NETLIST ?= $(FLOW_BUILD)/synth/witham_bts.v
SELFTESTS := floorplan_flipped_macro floorplan_missing_database four_state_rtl_reset four_state_netlist_reset

.PHONY: check-floorplan check-four-state check-four-state-rtl check-selftest

# Floorplan and scan targets on the placed database
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

# Control outputs known after reset, on the netlist and on the RTL
check-four-state: $(NETLIST)
	NETLIST=$(NETLIST) scripts/four_state.sh

check-four-state-rtl:
	RTL=1 FOUR_STATE_DIR=build/four_state_rtl scripts/four_state.sh

# Every check seen to fail on a bad input
check-selftest: $(CHECK_ODB) $(NETLIST)
	@failed=""; \
	for test in $(SELFTESTS); do \
	  echo "selftest: $$test"; \
	  CHECK_ODB=$(CHECK_ODB) NETLIST=$(NETLIST) tests/cases/$$test.sh || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "selftest: failed:$$failed"; exit 1; fi; \
	echo "selftest: all $(words $(SELFTESTS)) negative tests saw their check fail"

# Collision assertion seen to fail on a decoder without its wait
.PHONY: check-collision-selftest
check-collision-selftest:
	tests/cases/link_collision.sh

# Memory models seen to flag a held read enable and a decoder without its wait
.PHONY: check-memory-model-selftest
check-memory-model-selftest:
	tests/cases/memory_model_flags.sh

# Scan shift through every chain, on the placed and on the final netlist
SCAN_SHIFT_DIR ?= build/scan_shift
FINAL_NETLIST ?= $(FLOW_BUILD)/final/witham_bts.v
.PHONY: check-scan-shift check-scan-shift-place check-scan-shift-selftest

$(SCAN_SHIFT_DIR)/place/witham_bts.v: $(CHECK_ODB)
	mkdir -p $(@D)
	SCAN_SHIFT_ODB=$< SCAN_SHIFT_NETLIST=$@ openroad -no_init -threads 1 -exit scripts/scan_shift_netlist.tcl

check-scan-shift-place: $(SCAN_SHIFT_DIR)/place/witham_bts.v
	NETLIST=$< SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR)/place scripts/scan_shift.sh

check-scan-shift: $(FINAL_NETLIST)
	NETLIST=$< SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR)/final scripts/scan_shift.sh

# Scan shift check seen to fail on crossed and short chains
check-scan-shift-selftest: $(SCAN_SHIFT_DIR)/place/witham_bts.v
	NETLIST=$< tests/cases/scan_shift_broken_chain.sh
	NETLIST=$< tests/cases/scan_shift_short_chain.sh

# Routed figures that the sign-off command does not judge, written to runs/
MEASURE_ODB ?= $(FLOW_BUILD)/final/witham_bts.odb
MEASURE_SELFTESTS := measure_missing_spef measure_added_return_stage
.PHONY: measure-routed check-measure-selftest

measure-routed: $(FLOW_BUILD)/final/witham_bts.gds
	MEASURE_ODB=$(MEASURE_ODB) MEASURE_SPEF_SLOW=$(FLOW_BUILD)/final/parasitics/slow.spef \
	  MEASURE_SPEF_FAST=$(FLOW_BUILD)/final/parasitics/fast.spef \
	  openroad -no_init -threads 2 -exit scripts/measure_routed.tcl

# Routed measurement seen to fail on a bad input
check-measure-selftest: $(FLOW_BUILD)/final/witham_bts.gds
	@failed=""; \
	for test in $(MEASURE_SELFTESTS); do \
	  echo "selftest: $$test"; \
	  MEASURE_ODB=$(MEASURE_ODB) tests/cases/$$test.sh || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "selftest: failed:$$failed"; exit 1; fi

# Hand-off views read as a chip owner first reads them, into a short report
VIEWS ?= $(FLOW_BUILD)/views
VIEWS_ODB ?= $(FLOW_BUILD)/final/witham_bts.odb
VIEWS_WORK ?= build/views_check
VIEWS_REPORT ?= runs/routed_views_check.txt
VIEWS_SELFTESTS := views_two_corner_model views_moved_pin
.PHONY: check-views check-views-selftest

check-views:
	VIEWS=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_WORK=$(VIEWS_WORK) VIEWS_REPORT=$(VIEWS_REPORT) \
	  scripts/check_views.sh

# Views check seen to fail on a fast model written with both corners loaded
# and on an abstract with a pin on the wrong edge
check-views-selftest:
	@failed=""; \
	for test in $(VIEWS_SELFTESTS); do \
	  echo "selftest: $$test"; \
	  VIEWS=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) tests/cases/$$test.sh || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "selftest: failed:$$failed"; exit 1; fi; \
	echo "selftest: all $(words $(VIEWS_SELFTESTS)) negative tests saw the views check fail"
