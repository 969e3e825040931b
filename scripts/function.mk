# Witham-BTS function checks beside the bench

.PHONY: bench-lanes2 check-bench-lanes2-selftest sweep-level-mask check-level-mask-sweep-selftest check-level-mask-guards \
  check-level-mask-selftest

# Bench with two lanes, on a copy of the RTL
bench-lanes2:
	scripts/bench_lanes2.sh

# Two-lane bench seen to fail on a copy whose coefficient reads come one
# stage early
check-bench-lanes2-selftest:
	tests/cases/lanes2_coef_read_early.sh

# Stuck-at faults on the level mask's operands, table in runs/
sweep-level-mask:
	tests/sweep/level_mask_stuck_at.sh

# Sweep seen to fail when faults survive
check-level-mask-sweep-selftest:
	tests/cases/level_mask_sweep_short_runs.sh

# Each level mask case guard of the errors and reset runs seen to fail
check-level-mask-guards:
	tests/cases/level_mask_case_guards.sh

# Level mask checks seen to fail on a copy with a wrong mask
check-level-mask-selftest:
	tests/cases/level_mask_detached.sh
