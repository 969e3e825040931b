# Layout picture of release 1.1

PICTURE_BUILD := build/picture_level_mask
PICTURE_CELLS := $(PICTURE_BUILD)/eco_cells.txt

.PHONY: picture-level-mask check-picture-selftest

# Mark the ECO's cells on the GDS of release 1.1
picture-level-mask: $(ECO_BUILD)/final/witham_bts.gds
	@mkdir -p $(PICTURE_BUILD)
	openroad -python -no_init -threads 2 scripts/eco_cells.py --before $(FLOW_BUILD)/final/witham_bts.odb \
	  --after $(ECO_BUILD)/final/witham_bts.odb --removed $(ECO_BUILD)/removed_cells.txt --out $(PICTURE_CELLS)
	klayout -zz -r scripts/picture_eco.py -rd layout=$(ECO_BUILD)/final/witham_bts.gds -rd cells=$(PICTURE_CELLS) \
	  -rd platform=$(FLOW_PLATFORM) -rd picture=runs/level_mask_layout.png -rd zoom=runs/level_mask_layout_zoom.png

# Cell list seen to fail without a database and without added cells
check-picture-selftest:
	SELFTEST_DIR=$(PICTURE_BUILD)/selftest BASE_ODB=$(FLOW_BUILD)/final/witham_bts.odb \
	  tests/cases/picture_missing_database.sh
	SELFTEST_DIR=$(PICTURE_BUILD)/selftest ECO_ODB=$(ECO_BUILD)/final/witham_bts.odb \
	  tests/cases/picture_same_database.sh
