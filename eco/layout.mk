# Release 1.1 ECO on the 1.0 layout

ECO_BUILD := build/witham_bts_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_RUN = env ECO_DIR=$(ECO_BUILD) openroad -no_init -threads 8 -exit
ECO_CHANGED := u_output_register u_packet_decoder u_bin_table
ECO_ENDPOINTS := u_output_register/out_data[79:64]

# Hash a stage's inputs into its stamp, as flow.mk does
# $(call eco_stamp,FILES,WORDS)
define eco_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a tool into an ECO log, and on failure show its tail and drop the target
# $(call eco_run,STAGE,COMMAND)
define eco_run
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(ECO_LOGS)/$(1).log 2>&1; then \
	  echo "eco: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(ECO_LOGS)/$(1).log; echo "eco: $(1) failed, see $(ECO_LOGS)/$(1).log"; \
	  rm -f $@; exit 1; \
	fi
endef

.PHONY: eco-synth eco-apply eco-repair level-mask

eco-synth: $(ECO_BUILD)/synth/witham_bts.v
eco-apply: $(ECO_BUILD)/6_1_apply.odb
eco-repair: $(ECO_BUILD)/6_2_repair.odb
level-mask: $(ECO_BUILD)/final/witham_bts.gds

# Synthesize the patched copy with release 1.0's script, from a folder whose
# design.json is the copy's
$(ECO_STAMPS)/synth.sum: $(ECO_STAMP) flow-force
	$(call eco_stamp,$(FLOW_COMMON) flow/synth.tcl $(ECO_STAMP),LANES=3)

$(ECO_BUILD)/synth_patched/witham_bts.v: $(ECO_STAMPS)/synth.sum | $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_BUILD)/synth_run
	@ln -sfn $(CURDIR)/flow $(ECO_BUILD)/synth_run/flow
	@ln -sfn $(CURDIR)/build $(ECO_BUILD)/synth_run/build
	@ln -sfn $(CURDIR)/$(ECO_SOURCE)/design.json $(ECO_BUILD)/synth_run/design.json
	$(call eco_run,6_0_synth,env TMPDIR=/tmp LANES=3 SYNTH_DIR=$(CURDIR)/$(ECO_BUILD)/synth_patched \
	  sh -c 'cd $(ECO_BUILD)/synth_run && yosys -c flow/synth.tcl')

# Take the changed modules from the patched netlist and the others from
# 1.0's. Synthesis keeps every module, so a module's netlist follows from its
# own RTL, but ABC's result moves with the names around it: a fresh netlist
# of the unchanged lanes left 329 multiplier registers undecided in equiv
# (run M3).
$(ECO_STAMPS)/merge.sum: $(ECO_STAMPS)/synth.sum $(FLOW_STAMPS)/synth.sum flow-force
	$(call eco_stamp,eco/merge_netlist.py $(ECO_STAMPS)/synth.sum $(FLOW_STAMPS)/synth.sum,$(ECO_CHANGED))

$(ECO_BUILD)/synth/witham_bts.v: $(ECO_STAMPS)/merge.sum | $(ECO_BUILD)/synth_patched/witham_bts.v \
  $(FLOW_BUILD)/synth/witham_bts.v
	@mkdir -p $(@D)
	$(call eco_run,6_0_merge,python3 eco/merge_netlist.py --base $(FLOW_BUILD)/synth/witham_bts.v \
	  --patched $(ECO_BUILD)/synth_patched/witham_bts.v --changed $(ECO_CHANGED) --out $@)

# Take the changed registers' cones from the patched netlist
$(ECO_STAMPS)/cone.sum: $(ECO_STAMPS)/merge.sum flow-force
	$(call eco_stamp,eco/cone.py $(ECO_STAMPS)/merge.sum,$(ECO_CHANGED) $(ECO_ENDPOINTS))

$(ECO_BUILD)/cone.txt: $(ECO_STAMPS)/cone.sum | $(ECO_BUILD)/synth/witham_bts.v
	$(call eco_run,6_0_flatten,yosys -q -p "$(foreach lib,$(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(FLOW_SRAM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	  $(FLOW_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib,read_liberty -lib $(lib);) \
	  read_verilog $(ECO_BUILD)/synth/witham_bts.v; hierarchy -top witham_bts; flatten -separator /; \
	  write_json $(ECO_BUILD)/synth/flat.json")
	$(call eco_run,6_0_cone,python3 eco/cone.py --netlist $(ECO_BUILD)/synth/flat.json \
	  --changed $(ECO_CHANGED) --endpoint '$(ECO_ENDPOINTS)' --out $@)

# Patch, place and route the new cells on 1.0's final database
$(ECO_STAMPS)/apply.sum: $(ECO_STAMPS)/cone.sum $(FLOW_STAMPS)/final.sum flow-force
	$(call eco_stamp,$(FLOW_COMMON) $(FLOW_SDC) eco/apply.tcl eco/extract.tcl eco/signoff_timing.tcl \
	  $(ECO_STAMPS)/cone.sum $(FLOW_STAMPS)/final.sum)

$(ECO_BUILD)/6_1_apply.odb: $(ECO_STAMPS)/apply.sum | $(ECO_BUILD)/cone.txt $(FLOW_BUILD)/final/witham_bts.gds
	$(call eco_run,6_1_apply,env ECO_START=$(FLOW_BUILD)/final/witham_bts.odb ECO_CONE=$(ECO_BUILD)/cone.txt \
	  $(ECO_RUN) eco/apply.tcl)
	$(call eco_run,6_1_extract,env ECO_STAGE=6_1_apply $(ECO_RUN) eco/extract.tcl)

# Repair the new paths on sign-off's parasitics and route what changed
$(ECO_STAMPS)/repair.sum: $(ECO_STAMPS)/apply.sum flow-force
	$(call eco_stamp,$(FLOW_COMMON) $(FLOW_SDC) eco/signoff_timing.tcl eco/repair.tcl $(ECO_STAMPS)/apply.sum)

$(ECO_BUILD)/6_2_repair.odb: $(ECO_STAMPS)/repair.sum | $(ECO_BUILD)/6_1_apply.odb
	$(call eco_run,6_2_repair,$(ECO_RUN) eco/repair.tcl)

# Final database, GDS and sign-off timing of the result
$(ECO_STAMPS)/final.sum: $(ECO_STAMPS)/repair.sum flow-force
	$(call eco_stamp,$(FLOW_COMMON) eco/finish.tcl eco/extract.tcl flow/gds.py flow/picture.py $(ECO_STAMPS)/repair.sum)

$(ECO_BUILD)/final/witham_bts.gds: $(ECO_STAMPS)/final.sum | $(ECO_BUILD)/6_2_repair.odb
	$(call eco_run,6_3_finish,$(ECO_RUN) eco/finish.tcl)
	$(call eco_run,6_3_extract,env ECO_STAGE=final/witham_bts $(ECO_RUN) eco/extract.tcl)
	$(call eco_run,6_3_gds,klayout -zz -r flow/gds.py -rd routed=$(ECO_BUILD)/final/witham_bts.def \
	  -rd gds=$@ -rd platform=$(FLOW_PLATFORM) -rd lefs="$(FLOW_LEFS)" \
	  -rd cells="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(FLOW_SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds")
	$(call eco_run,6_3_picture,klayout -zz -r flow/picture.py -rd layout=$@ \
	  -rd picture=$(ECO_BUILD)/reports/final.png -rd platform=$(FLOW_PLATFORM))

# Own checks on the 1.1 database, netlist and views, each run even when one
# before it fails
.PHONY: routed-checks-level-mask routed-floorplan-level-mask routed-four-state-level-mask \
  check-scan-shift-level-mask measure-routed-level-mask check-signoff-timing-selftest
ECO_ROUTED_CHECKS := routed-floorplan-level-mask routed-four-state-level-mask check-scan-shift-level-mask \
  measure-routed-level-mask check-views-level-mask check-abstract-level-mask check-abstract-selftest \
  check-signoff-timing-selftest check-level-mask-selftest
routed-checks-level-mask:
	@failed=""; \
	for check in $(ECO_ROUTED_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "routed checks of 1.1: failed:$$failed"; exit 1; fi; \
	echo "routed checks of 1.1: all $(words $(ECO_ROUTED_CHECKS)) pass"

routed-floorplan-level-mask: $(ECO_BUILD)/final/witham_bts.gds
	CHECK_ODB=$(ECO_BUILD)/final/witham_bts.odb CHECK_FLOORPLAN_ODB=$(FLOW_BUILD)/2_1_floorplan.odb \
	  CHECK_REPORT=runs/level_mask_floorplan_check.txt openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

routed-four-state-level-mask: $(ECO_BUILD)/final/witham_bts.gds
	NETLIST=$(ECO_BUILD)/final/witham_bts.v FOUR_STATE_DIR=build/four_state_level_mask scripts/four_state.sh

check-scan-shift-level-mask: $(ECO_BUILD)/final/witham_bts.gds
	NETLIST=$(ECO_BUILD)/final/witham_bts.v SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR)/level_mask scripts/scan_shift.sh

measure-routed-level-mask: $(ECO_BUILD)/final/witham_bts.gds
	MEASURE_ODB=$(ECO_BUILD)/final/witham_bts.odb MEASURE_SPEF_SLOW=$(ECO_BUILD)/final/parasitics/slow.spef \
	  MEASURE_SPEF_FAST=$(ECO_BUILD)/final/parasitics/fast.spef MEASURE_REPORT=runs/level_mask_measurements.txt \
	  openroad -no_init -threads 2 -exit scripts/measure_routed.tcl

# Sign-off timing procedures seen to fail on parasitics with a net left out
check-signoff-timing-selftest:
	SIGNOFF_TIMING_RUN=$(SIGNOFF_OUT)/full tests/cases/signoff_timing_bare_net.sh
