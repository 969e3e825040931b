# Release 1.1 level mask

ECO_SOURCE := build/eco/source
ECO_PATCH := eco/level_mask.patch
ECO_CONFIG := signoff/witham_bts_level_mask.toml
ECO_FROZEN = design.json $(sort $(wildcard rtl/*.sv tb/*.sv))
ECO_STAMP := build/eco/source.sum

.PHONY: eco-source eco-force bench-level-mask function-level-mask bench-lanes2-level-mask \
  check-level-mask-selftest

eco-source: $(ECO_SOURCE)/design.json

# Hash release 1.0's files and the patch into a stamp that changes only with
# their content, so that only a changed stamp remakes the copy
$(ECO_STAMP): eco-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCH) $(ECO_FROZEN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy release 1.0's RTL and bench, then apply the patch without fuzz.
# The copy's design.json names its files from the project's root, because the
# sign-off command reads every path in a design.json from there.
$(ECO_SOURCE)/design.json: $(ECO_STAMP)
	@echo "eco: copying release 1.0 to $(ECO_SOURCE) and applying $(ECO_PATCH)"
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp --parents $(ECO_FROZEN) $(ECO_SOURCE)/
	@if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(ECO_SOURCE) < $(ECO_PATCH); then \
	  echo "eco: FAIL, $(ECO_PATCH) does not apply to release 1.0's files"; \
	  rm -rf $(ECO_SOURCE); exit 1; \
	fi
	@touch $@

# Bench, then coverage and mutants, on the patched copy
bench-level-mask: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/level_mask_bench

function-level-mask: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/level_mask_function

# Bench with two lanes on the patched copy
bench-lanes2-level-mask: $(ECO_SOURCE)/design.json
	LANES2_DESIGN=$(ECO_SOURCE)/design.json LANES2_DIR=build/eco/bench_lanes2 scripts/bench_lanes2.sh

# Level mask checks seen to fail on a patched copy with a wrong mask
check-level-mask-selftest: $(ECO_SOURCE)/design.json
	ECO_SOURCE=$(ECO_SOURCE) tests/cases/level_mask_detached.sh
