# Level mask fault sweep and guards

.PHONY: sweep-level-mask check-level-mask-guards check-level-mask-sweep-selftest

# Stuck-at faults on the mask's operands, table in runs/
sweep-level-mask: $(ECO_SOURCE)/design.json
	ECO_SOURCE=$(ECO_SOURCE) tests/sweep/level_mask_stuck_at.sh

# Each level mask case guard of the errors and reset runs seen to fail
check-level-mask-guards: $(ECO_SOURCE)/design.json
	ECO_SOURCE=$(ECO_SOURCE) tests/cases/level_mask_case_guards.sh

# Sweep seen to fail when faults survive
check-level-mask-sweep-selftest: $(ECO_SOURCE)/design.json
	ECO_SOURCE=$(ECO_SOURCE) tests/cases/level_mask_sweep_short_runs.sh
