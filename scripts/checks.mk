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

# Routed figures that the sign-off command does not judge, with the job
# targets of release 2.0, written to runs/. Power takes the pin activity of
# the last full sign-off run, so run this after that run on the same
# database. A missed job target is listed and does not fail the step.
MEASURE_ODB ?= $(FLOW_BUILD)/final/witham_bts.odb
MEASURE_ACTIVITY ?= $(SIGNOFF_OUT)/full/activity/activity.tcl
MEASURE_SYNTH_STAT ?= $(FLOW_BUILD)/synth/stat.json
MEASURE_SELFTESTS := measure_missing_spef measure_added_return_stage measure_foreign_activity
.PHONY: measure-routed check-measure-selftest

measure-routed: $(FLOW_BUILD)/final/witham_bts.gds
	MEASURE_ODB=$(MEASURE_ODB) MEASURE_SPEF_SLOW=$(FLOW_BUILD)/final/parasitics/slow.spef \
	  MEASURE_SPEF_FAST=$(FLOW_BUILD)/final/parasitics/fast.spef \
	  MEASURE_SPEF_TYPICAL=$(FLOW_BUILD)/final/parasitics/nominal.spef \
	  MEASURE_ACTIVITY=$(MEASURE_ACTIVITY) MEASURE_SYNTH_STAT=$(MEASURE_SYNTH_STAT) \
	  openroad -no_init -threads 4 -exit scripts/measure_routed.tcl

# Routed measurement seen to fail on a bad input
check-measure-selftest: $(FLOW_BUILD)/final/witham_bts.gds
	@failed=""; \
	for test in $(MEASURE_SELFTESTS); do \
	  echo "selftest: $$test"; \
	  MEASURE_ODB=$(MEASURE_ODB) MEASURE_ACTIVITY=$(MEASURE_ACTIVITY) MEASURE_SYNTH_STAT=$(MEASURE_SYNTH_STAT) \
	    tests/cases/$$test.sh || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "selftest: failed:$$failed"; exit 1; fi; \
	echo "selftest: all $(words $(MEASURE_SELFTESTS)) negative tests saw the routed measurement fail"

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

# Die and pins held to the table of release 1.1, on the placed database and
# on the hand-off abstract
PINS_ODB ?= $(CHECK_ODB)
PINS_LEF ?= $(FLOW_BUILD)/views/witham_bts.lef
PINS_SELFTESTS := pins_moved_pin pins_grown_die pins_unparsed_line pins_missing_input
.PHONY: check-pins-place check-pins-lef check-pins-selftest check-pins-lef-selftest

check-pins-place: $(PINS_ODB)
	CHECK_PINS_ODB=$(PINS_ODB) openroad -no_init -threads 1 -exit scripts/check_pins.tcl

check-pins-lef: $(PINS_LEF)
	CHECK_PINS_LEF=$(PINS_LEF) openroad -no_init -threads 1 -exit scripts/check_pins.tcl

# Pin check seen to fail on a moved pin, a grown die, a line it cannot read
# and a missing input, on the placed database and on the abstract
check-pins-selftest: $(PINS_ODB)
	@failed=""; \
	for test in $(PINS_SELFTESTS); do \
	  echo "selftest: $$test"; \
	  PINS_ODB=$(PINS_ODB) tests/cases/$$test.sh || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "selftest: failed:$$failed"; exit 1; fi; \
	echo "selftest: all $(words $(PINS_SELFTESTS)) negative tests saw the pin check fail"

check-pins-lef-selftest: $(PINS_LEF)
	@failed=""; \
	for test in $(PINS_SELFTESTS); do \
	  echo "selftest: $$test"; \
	  PINS_LEF=$(PINS_LEF) tests/cases/$$test.sh || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "selftest: failed:$$failed"; exit 1; fi; \
	echo "selftest: all $(words $(PINS_SELFTESTS)) negative tests saw the pin check fail"

# Clock estimates of the tree against its routed, extracted wires, net by
# net and branch by branch, one session for the estimates and one for the
# routed tree, both at the slow corner. By default both read the final
# database, whose tree the route stage balanced after 4_cts.odb, and the
# estimates price the clock wires as the route stage's balancing does.
CLOCK_ESTIMATE_DIR ?= build/clock_estimate
CLOCK_ESTIMATE_CTS_ODB ?= $(FLOW_BUILD)/final/witham_bts.odb
CLOCK_ESTIMATE_ROUTED_ODB ?= $(FLOW_BUILD)/final/witham_bts.odb
CLOCK_ESTIMATE_SPEF ?= $(SIGNOFF_OUT)/full/parasitics/slow_1p08V_125C.spef
CLOCK_ESTIMATE_RC ?= flow/clock_rc.tcl
CLOCK_ESTIMATE_RUN = CLOCK_ESTIMATE_RC=$(CLOCK_ESTIMATE_RC) CLOCK_ESTIMATE_DIR=$(CLOCK_ESTIMATE_DIR) CLOCK_ESTIMATE_CTS_ODB=$(CLOCK_ESTIMATE_CTS_ODB) \
  CLOCK_ESTIMATE_ROUTED_ODB=$(CLOCK_ESTIMATE_ROUTED_ODB) CLOCK_ESTIMATE_SPEF=$(CLOCK_ESTIMATE_SPEF) \
  openroad -no_init -threads 4 -exit scripts/clock_estimate.tcl
.PHONY: clock-estimate check-clock-estimate-selftest

$(CLOCK_ESTIMATE_DIR)/estimate_nets.tsv: $(CLOCK_ESTIMATE_CTS_ODB) scripts/clock_estimate.tcl
	CLOCK_ESTIMATE_STEP=estimate $(CLOCK_ESTIMATE_RUN)

clock-estimate: $(CLOCK_ESTIMATE_DIR)/estimate_nets.tsv $(CLOCK_ESTIMATE_ROUTED_ODB)
	CLOCK_ESTIMATE_STEP=routed $(CLOCK_ESTIMATE_RUN)
	cp $(CLOCK_ESTIMATE_DIR)/summary.txt runs/clock_estimate.txt

# Clock estimate seen to fail without a database or SPEF, and on a bare clock net
check-clock-estimate-selftest: $(CLOCK_ESTIMATE_ROUTED_ODB)
	CLOCK_ESTIMATE_ROUTED_ODB=$(CLOCK_ESTIMATE_ROUTED_ODB) CLOCK_ESTIMATE_SPEF=$(CLOCK_ESTIMATE_SPEF) \
	  tests/cases/clock_estimate_bare_clock_net.sh

# Flow slack against sign-off's on the final database, port group by port
# group, into runs/, and the comparison seen to fail on a shifted group
.PHONY: compare-slack check-compare-slack-selftest check-signoff-timing-selftest
compare-slack: $(FLOW_BUILD)/final/witham_bts.gds
	python3 scripts/compare_signoff_slack.py $(FLOW_BUILD)/reports/final_endpoint_slack.tsv $(SIGNOFF_OUT)/full \
	  runs/flow_signoff_slack.txt

check-compare-slack-selftest:
	COMPARE_SLACK_RUN=$(SIGNOFF_OUT)/full tests/cases/compare_slack_shifted.sh

# Sign-off parasitics seen to fail on a bare net and a missing folder
check-signoff-timing-selftest: $(FLOW_BUILD)/final/witham_bts.gds
	SIGNOFF_TIMING_ODB=$(FLOW_BUILD)/final/witham_bts.odb SIGNOFF_TIMING_RUN=$(SIGNOFF_OUT)/full \
	  tests/cases/signoff_timing_bare_net.sh
