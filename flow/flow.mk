# Witham-BTS physical flow

FLOW_BUILD ?= build/witham_bts
export BUILD_DIR := $(FLOW_BUILD)
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/config.tcl flow/session.tcl flow/signoff_timing.tcl
FLOW_SDC := constraints/witham_bts_func.sdc constraints/witham_bts_shift.sdc
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(FLOW_SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(FLOW_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
FLOW_THREADS ?= 8
export FLOW_THREADS
OPENROAD_RUN = openroad -no_init -threads $(FLOW_THREADS) -exit

# Run a tool into a stage log, and on failure show its tail and drop the target
# $(call flow_run,STAGE,COMMAND)
define flow_run
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; \
	  rm -f $@; exit 1; \
	fi
endef

# Hash a stage's inputs into its stamp, which changes only with their content.
# A stage waits for the stage before it, but only a changed stamp remakes it.
# $(call flow_stamp,FILES,WORDS)
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth synth-lanes2 floorplan place place-check place-early cts route eco touch final views flow-clean
.PHONY: flow-force

synth: $(FLOW_BUILD)/synth/witham_bts.v
synth-lanes2: $(FLOW_BUILD)/synth_lanes2/witham_bts.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: place-check
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
touch: $(FLOW_BUILD)/5_touch.odb
final: $(FLOW_BUILD)/final/witham_bts.gds

# Synthesis, with three lanes for the layout and two for counting
$(FLOW_STAMPS)/synth.sum: flow-force
	$(call flow_stamp,$(FLOW_COMMON) design.json flow/synth.tcl $(FLOW_RTL),LANES=3)

$(FLOW_BUILD)/synth/witham_bts.v: $(FLOW_STAMPS)/synth.sum
	$(call flow_run,1_synth,env TMPDIR=/tmp LANES=3 yosys -c flow/synth.tcl)

$(FLOW_STAMPS)/synth_lanes2.sum: flow-force
	$(call flow_stamp,$(FLOW_COMMON) design.json flow/synth.tcl $(FLOW_RTL),LANES=2)

$(FLOW_BUILD)/synth_lanes2/witham_bts.v: $(FLOW_STAMPS)/synth_lanes2.sum
	$(call flow_run,1_synth_lanes2,env TMPDIR=/tmp LANES=2 SYNTH_DIR=$(FLOW_BUILD)/synth_lanes2 yosys -c flow/synth.tcl)

# Floorplan, scan flops and power grid
$(FLOW_STAMPS)/floorplan.sum: $(FLOW_STAMPS)/synth.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) flow/floorplan.tcl flow/pins.tsv $(FLOW_STAMPS)/synth.sum)

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum | $(FLOW_BUILD)/synth/witham_bts.v
	$(call flow_run,2_1_floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(FLOW_STAMPS)/scan.sum: $(FLOW_STAMPS)/floorplan.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) flow/scan.tcl $(FLOW_STAMPS)/floorplan.sum)

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_STAMPS)/scan.sum | $(FLOW_BUILD)/2_1_floorplan.odb
	$(call flow_run,2_2_scan,$(OPENROAD_RUN) flow/scan.tcl)

$(FLOW_STAMPS)/grid.sum: $(FLOW_STAMPS)/scan.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) flow/grid.tcl $(FLOW_STAMPS)/scan.sum)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/grid.sum | $(FLOW_BUILD)/2_2_scan.odb
	$(call flow_run,2_3_grid,$(OPENROAD_RUN) flow/grid.tcl)

# Placement, scan stitching and repair, then the checks that CI holds it to
$(FLOW_STAMPS)/place.sum: $(FLOW_STAMPS)/grid.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SDC) flow/place.tcl flow/port_trees.tcl flow/stitch.tcl flow/picture.py $(FLOW_STAMPS)/grid.sum)

$(FLOW_BUILD)/3_place.odb: $(FLOW_STAMPS)/place.sum | $(FLOW_BUILD)/2_floorplan.odb
	$(call flow_run,3_place,$(OPENROAD_RUN) flow/place.tcl)
	$(call flow_run,3_place_picture,klayout -zz -r flow/picture.py -rd layout=$(FLOW_BUILD)/3_place.def \
	  -rd picture=$(FLOW_BUILD)/reports/place.png -rd platform=$(FLOW_PLATFORM) -rd lefs="$(FLOW_LEFS)")

$(FLOW_STAMPS)/place_check.sum: $(FLOW_STAMPS)/place.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SDC) flow/check.tcl $(FLOW_STAMPS)/place.sum)

$(FLOW_BUILD)/reports/place_check.ok: $(FLOW_STAMPS)/place_check.sum | $(FLOW_BUILD)/3_place.odb
	$(call flow_run,3_check_func,env CHECK_MODE=func $(OPENROAD_RUN) flow/check.tcl)
	$(call flow_run,3_check_shift,env CHECK_MODE=shift $(OPENROAD_RUN) flow/check.tcl)
	@touch $@

place-check: $(FLOW_BUILD)/reports/place_check.ok

place-early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/witham_bts.toml --early $(FLOW_BUILD)/3_place.odb --out $(FLOW_BUILD)/signoff_early

# Clock tree and its repair
$(FLOW_STAMPS)/cts.sum: $(FLOW_STAMPS)/place.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SDC) flow/cts.tcl flow/clock_tree.tcl flow/clock_rc.tcl flow/clock_split.tcl flow/clock_branches.tcl $(FLOW_STAMPS)/place.sum)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_STAMPS)/cts.sum | $(FLOW_BUILD)/3_place.odb
	$(call flow_run,4_cts,$(OPENROAD_RUN) flow/cts.tcl)

# Routing with antenna repair
$(FLOW_STAMPS)/route.sum: $(FLOW_STAMPS)/cts.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SDC) flow/route.tcl flow/clock_branches.tcl flow/clock_rc.tcl $(FLOW_STAMPS)/cts.sum)

$(FLOW_BUILD)/5_route.odb: $(FLOW_STAMPS)/route.sum | $(FLOW_BUILD)/4_cts.odb
	$(call flow_run,5_route,$(OPENROAD_RUN) flow/route.tcl)

# Extraction of each routed stage in a session of its own, then two rounds
# of repair on the extracted wires, each rerouting only the nets it changed
$(FLOW_STAMPS)/route_rc.sum: $(FLOW_STAMPS)/route.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SDC) flow/signoff_timing.tcl flow/extract.tcl $(FLOW_STAMPS)/route.sum)

$(FLOW_BUILD)/5_route_parasitics/slow.spef: $(FLOW_STAMPS)/route_rc.sum | $(FLOW_BUILD)/5_route.odb
	$(call flow_run,5_route_rc,env EXTRACT_STAGE=5_route $(OPENROAD_RUN) flow/extract.tcl)

$(FLOW_STAMPS)/eco.sum: $(FLOW_STAMPS)/route_rc.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SDC) flow/signoff_timing.tcl flow/eco.tcl flow/clock_branches.tcl $(FLOW_STAMPS)/route_rc.sum,0.25 0.03)

$(FLOW_BUILD)/5_eco.odb: $(FLOW_STAMPS)/eco.sum | $(FLOW_BUILD)/5_route_parasitics/slow.spef
	$(call flow_run,5_eco,env ECO_INPUT=5_route ECO_OUTPUT=5_eco ECO_SETUP_MARGIN=0.25 ECO_HOLD_MARGIN=0.03 \
	  $(OPENROAD_RUN) flow/eco.tcl)

$(FLOW_STAMPS)/eco_rc.sum: $(FLOW_STAMPS)/eco.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SDC) flow/signoff_timing.tcl flow/extract.tcl $(FLOW_STAMPS)/eco.sum)

$(FLOW_BUILD)/5_eco_parasitics/slow.spef: $(FLOW_STAMPS)/eco_rc.sum | $(FLOW_BUILD)/5_eco.odb
	$(call flow_run,5_eco_rc,env EXTRACT_STAGE=5_eco $(OPENROAD_RUN) flow/extract.tcl)

$(FLOW_STAMPS)/touch.sum: $(FLOW_STAMPS)/eco_rc.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SDC) flow/signoff_timing.tcl flow/eco.tcl $(FLOW_STAMPS)/eco_rc.sum,0.25 0.025)

$(FLOW_BUILD)/5_touch.odb: $(FLOW_STAMPS)/touch.sum | $(FLOW_BUILD)/5_eco_parasitics/slow.spef
	$(call flow_run,5_touch,env ECO_INPUT=5_eco ECO_OUTPUT=5_touch ECO_SETUP_MARGIN=0.25 ECO_HOLD_MARGIN=0.025 \
	  $(OPENROAD_RUN) flow/eco.tcl)

# Final database and GDS
$(FLOW_STAMPS)/final.sum: $(FLOW_STAMPS)/touch.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) flow/signoff_timing.tcl flow/finish.tcl flow/clock_branches.tcl flow/gds.py flow/picture.py $(FLOW_STAMPS)/touch.sum)

$(FLOW_BUILD)/final/witham_bts.gds: $(FLOW_STAMPS)/final.sum | $(FLOW_BUILD)/5_touch.odb
	$(call flow_run,6_finish,$(OPENROAD_RUN) flow/finish.tcl)
	$(call flow_run,6_gds,klayout -zz -r flow/gds.py -rd routed=$(FLOW_BUILD)/final/witham_bts.def \
	  -rd gds=$@ -rd platform=$(FLOW_PLATFORM) -rd lefs="$(FLOW_LEFS)" \
	  -rd cells="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(FLOW_SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(FLOW_SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds")
	$(call flow_run,6_picture,klayout -zz -r flow/picture.py -rd layout=$@ \
	  -rd picture=$(FLOW_BUILD)/reports/final.png -rd platform=$(FLOW_PLATFORM))

# Hand-off views: for each corner the standalone constraints, then the
# Liberty model, and the LEF with the slow model. Each corner has sessions of
# its own, since with several loaded the fast model takes the slow corner's
# clock-to-output. Then the GDS, netlist, SPEF and SDC beside them.
$(FLOW_STAMPS)/views.sum: $(FLOW_STAMPS)/final.sum flow-force
	$(call flow_stamp,$(FLOW_COMMON) $(FLOW_SDC) flow/views.tcl $(FLOW_STAMPS)/final.sum)

$(FLOW_BUILD)/views/witham_bts.lef: $(FLOW_STAMPS)/views.sum | $(FLOW_BUILD)/final/witham_bts.gds
	$(call flow_run,7_views_slow_constraints,env VIEW_CORNER=slow VIEW_STEP=constraints $(OPENROAD_RUN) flow/views.tcl)
	$(call flow_run,7_views_slow_model,env VIEW_CORNER=slow VIEW_STEP=model VIEW_LEF=1 $(OPENROAD_RUN) flow/views.tcl)
	$(call flow_run,7_views_typical_constraints,env VIEW_CORNER=typical VIEW_STEP=constraints $(OPENROAD_RUN) flow/views.tcl)
	$(call flow_run,7_views_typical_model,env VIEW_CORNER=typical VIEW_STEP=model $(OPENROAD_RUN) flow/views.tcl)
	$(call flow_run,7_views_fast_constraints,env VIEW_CORNER=fast VIEW_STEP=constraints $(OPENROAD_RUN) flow/views.tcl)
	$(call flow_run,7_views_fast_model,env VIEW_CORNER=fast VIEW_STEP=model $(OPENROAD_RUN) flow/views.tcl)
	cp $(FLOW_BUILD)/final/witham_bts.gds $(FLOW_BUILD)/final/witham_bts.v $(FLOW_BUILD)/views/
	cp $(FLOW_BUILD)/final/parasitics/slow.spef $(FLOW_BUILD)/views/witham_bts_slow.spef
	cp $(FLOW_BUILD)/final/parasitics/fast.spef $(FLOW_BUILD)/views/witham_bts_fast.spef
	cp $(FLOW_BUILD)/final/parasitics/nominal.spef $(FLOW_BUILD)/views/witham_bts_typical.spef
	cp $(FLOW_SDC) $(FLOW_BUILD)/views/

views: $(FLOW_BUILD)/views/witham_bts.lef

flow-clean:
	rm -rf $(FLOW_BUILD)
