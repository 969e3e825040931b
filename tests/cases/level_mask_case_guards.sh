#!/bin/bash
# Level mask case guards on a bench that drops one case
set -uo pipefail

design=${LEVEL_MASK_DESIGN:-design.json}
build=${LEVEL_MASK_SWEEP_DIR:-build/level_mask_sweep}
out=${LEVEL_MASK_GUARDS_DIR:-build/level_mask_guards}
parallel=4
started=$SECONDS

# Share the sweep's build, whose bench copy takes +suppress_mask_case=NAME
# and then leaves that case, or random_ready or held_by_ready_low, uncounted
if ! LEVEL_MASK_DESIGN=$design LEVEL_MASK_SWEEP_DIR=$build tests/sweep/level_mask_build.sh; then
  echo "level-mask-guards: FAIL, no build of the bench copy"
  exit 1
fi
simv=$build/obj/simv
rm -rf "$out"
mkdir -p "$out"

# Take the errors and reset runs from the design file
plusargs() {
  python3 -c 'import json, sys
runs = [r for r in json.load(open(sys.argv[1]))["bench"]["plusargs"] if r.split()[0] == "+test=" + sys.argv[2]]
print(runs[0] if runs else "")' "$design" "$1"
}
errors_run=$(plusargs errors)
reset_run=$(plusargs reset)
if [ -z "$errors_run" ] || [ -z "$reset_run" ]; then
  echo "level-mask-guards: FAIL, no errors or reset run in $design"
  exit 1
fi

# List the guards: run, dropped case, expected failure
guards=()
for name in after_reset step_detached step_detached_with_others_occupied during_write_backs \
  detached_level_refilled after_clear after_clear_of_occupied_levels after_refused_particle \
  refused_step step_all_empty set_time reserved_kind; do
  guards+=("errors|$name|no reply showed the level mask case $name (")
done
for name in random_ready held_by_ready_low; do
  guards+=("errors|$name|no level mask was checked under random ready or held by ready low (")
done
guards+=("reset|after_reset_of_occupied_levels|no reply showed the level mask case after_reset_of_occupied_levels (")

# Run the unmodified runs and every guard's run, four at a time
run() {
  local label=$1 run_args=$2
  shift 2
  read -ra args <<< "$run_args"
  timeout 300 "$simv" "${args[@]}" "$@" +period_ns=8.51 +verilator+rand+reset+1 > "$out/$label.log" 2>&1
  echo $? > "$out/$label.code"
}

echo "level-mask-guards: running $errors_run, $reset_run and ${#guards[@]} runs with a case dropped"
run errors_unmodified "$errors_run" &
run reset_unmodified "$reset_run" &
for guard in "${guards[@]}"; do
  IFS='|' read -r test name _ <<< "$guard"
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_args=$([ "$test" = errors ] && echo "$errors_run" || echo "$reset_run")
  run "${test}_$name" "$run_args" +suppress_mask_case="$name" &
done
wait

# Expect the unmodified runs to pass
status=0
for label in errors_unmodified reset_unmodified; do
  log=$out/$label.log
  if [ "$(cat "$out/$label.code")" = 0 ] && tail -n 8 "$log" | grep -q '^BENCH PASS' \
    && ! grep -q -E '%Error|BENCH FAIL' "$log"; then
    echo "level-mask-guards: $label passes, as expected"
  else
    tail -n 5 "$log"
    echo "level-mask-guards: FAIL, $label did not pass"
    status=1
  fi
done

# Expect each guard to fail its run with its own line
for guard in "${guards[@]}"; do
  IFS='|' read -r test name expected <<< "$guard"
  log=$out/${test}_$name.log
  line=$(grep -m 1 '^BENCH FAIL' "$log")
  if [ "$(cat "$out/${test}_$name.code")" != 124 ] && [[ "$line" == "BENCH FAIL: bench: $expected"* ]] \
    && ! grep -q '^BENCH PASS' "$log"; then
    echo "level-mask-guards: $test without $name failed with: $line"
  else
    tail -n 5 "$log"
    echo "level-mask-guards: FAIL, $test without $name did not fail with: $expected"
    status=1
  fi
done

echo "level-mask-guards: $((SECONDS - started)) s"
exit $status
