# Release 1.1 hand-off views

ECO_BUILD ?= build/witham_bts_eco
ECO_VIEWS = $(ECO_BUILD)/views
ECO_VIEWS_RUN = openroad -no_init -threads 4 -exit
FLOORPLAN_ABSTRACT ?= build/witham_bts/views/witham_bts.lef
ABSTRACT_SELFTESTS := abstract_moved_pin abstract_dropped_obstruction

.PHONY: views-level-mask check-views-level-mask check-abstract-level-mask check-abstract-selftest flow-force

views-level-mask: $(ECO_VIEWS)/witham_bts.lef

# Run the flow's stage macros with their stamps and logs in the ECO build
# folder. The overrides are private, so that they never reach a prerequisite.
$(ECO_BUILD)/stamps/views.sum: private FLOW_STAMPS = $(ECO_BUILD)/stamps
$(ECO_VIEWS)/witham_bts.lef: private FLOW_LOGS = $(ECO_BUILD)/logs

# Hash the view script, its settings and constraints, and the ECO's final
# database stamp
$(ECO_BUILD)/stamps/views.sum: $(ECO_BUILD)/stamps/final.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SDC) flow/views.tcl $(ECO_BUILD)/stamps/final.sum)

# Write the views with release 1.0's script, one corner a session as for 1.0
$(ECO_VIEWS)/witham_bts.lef: $(ECO_BUILD)/stamps/views.sum | $(ECO_BUILD)/final/witham_bts.gds
	$(call flow_run,7_views_slow_constraints,env BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=slow VIEW_STEP=constraints $(ECO_VIEWS_RUN) flow/views.tcl)
	$(call flow_run,7_views_slow_model,env BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=slow VIEW_STEP=model VIEW_LEF=1 $(ECO_VIEWS_RUN) flow/views.tcl)
	$(call flow_run,7_views_typical_constraints,env BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=typical VIEW_STEP=constraints $(ECO_VIEWS_RUN) flow/views.tcl)
	$(call flow_run,7_views_typical_model,env BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=typical VIEW_STEP=model $(ECO_VIEWS_RUN) flow/views.tcl)
	$(call flow_run,7_views_fast_constraints,env BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=fast VIEW_STEP=constraints $(ECO_VIEWS_RUN) flow/views.tcl)
	$(call flow_run,7_views_fast_model,env BUILD_DIR=$(ECO_BUILD) VIEW_CORNER=fast VIEW_STEP=model $(ECO_VIEWS_RUN) flow/views.tcl)
	cp $(ECO_BUILD)/final/witham_bts.gds $(ECO_BUILD)/final/witham_bts.v $(ECO_VIEWS)/
	cp $(ECO_BUILD)/final/parasitics/slow.spef $(ECO_VIEWS)/witham_bts_slow.spef
	cp $(ECO_BUILD)/final/parasitics/fast.spef $(ECO_VIEWS)/witham_bts_fast.spef
	cp $(ECO_BUILD)/final/parasitics/nominal.spef $(ECO_VIEWS)/witham_bts_typical.spef
	cp $(FLOW_SDC) $(ECO_VIEWS)/

# Check the views as for release 1.0, into a report of their own
check-views-level-mask: $(ECO_VIEWS)/witham_bts.lef
	VIEWS=$(ECO_VIEWS) VIEWS_ODB=$(ECO_BUILD)/final/witham_bts.odb VIEWS_WORK=build/views_check_level_mask \
	  VIEWS_REPORT=runs/level_mask_views_check.txt scripts/check_views.sh

# Compare the abstract with release 1.0's, which the chip floorplan holds.
# Release 1.0's abstract is named as a plain file and not as a prerequisite,
# because its rule would restamp release 1.0's build folder.
check-abstract-level-mask: $(ECO_VIEWS)/witham_bts.lef
	scripts/compare_abstract.py $(FLOORPLAN_ABSTRACT) $(ECO_VIEWS)/witham_bts.lef \
	  --report runs/level_mask_abstract_check.txt

# Abstract comparison seen to fail on a moved pin and on a missing obstruction
check-abstract-selftest:
	@failed=""; \
	for test in $(ABSTRACT_SELFTESTS); do \
	  echo "selftest: $$test"; \
	  ABSTRACT=$(FLOORPLAN_ABSTRACT) tests/cases/$$test.sh || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "selftest: failed:$$failed"; exit 1; fi; \
	echo "selftest: all $(words $(ABSTRACT_SELFTESTS)) negative tests saw the abstract comparison fail"
