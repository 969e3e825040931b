#!/bin/bash
# Level mask stuck-at sweep
set -uo pipefail

# detach_mask[15] stuck at 1 survives the sweep and is equivalent: it can
# clear bit 79 only in a reply loaded while step_walk is high, which is only
# the closing reply of an accepted STEP, and every such STEP detaches an
# occupied level 15. A particle joins level L at block time T only when the
# level's next time is T + step(L), because an empty level takes that time and
# a non-empty one refuses any other. T moves only to the nearest next time of
# a non-empty level, and the levels that a STEP detaches are emptied before
# the next packet is taken, so an occupied level L always has its next time 1
# to step(L) after T. For level 15 that distance is 1, the smallest that any
# occupied level can have, so the scan detaches it. SET_TIME, the only other
# way to move T, is executed only with no valid particle, when every level is
# empty. Write-backs that refill level 15 after the reply reach only the next
# reply, which is loaded after the next header has cleared step_walk. In test
# mode the acceptance read returns a held word, so levels could fill with the
# valid count at zero, but the packet ports have no function in test mode and
# a reset with test_mode low must follow it.

design=${LEVEL_MASK_DESIGN:-design.json}
out=${LEVEL_MASK_SWEEP_DIR:-build/level_mask_sweep}
logs=${LEVEL_MASK_SWEEP_LOGS:-$out}
table=${LEVEL_MASK_SWEEP_TABLE:-runs/level_mask_stuck_at.txt}
parallel=4
run_limit=300
command="LEVEL_MASK_DESIGN=$design LEVEL_MASK_SWEEP_DIR=$out LEVEL_MASK_SWEEP_LOGS=$logs LEVEL_MASK_SWEEP_TABLE=$table $0"
started=$SECONDS

# Build the faulted copy once
if ! LEVEL_MASK_DESIGN=$design LEVEL_MASK_SWEEP_DIR=$out tests/sweep/level_mask_build.sh; then
  echo "sweep: FAIL, no build of the faulted copy"
  exit 1
fi
simv=$out/obj/simv
rm -rf "$logs/fault_free" "$logs/faults"
mkdir -p "$logs/fault_free" "$logs/faults"

# Take the bench runs from the design file
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  "$design")
if [ "${#runs[@]}" -eq 0 ]; then
  echo "sweep: FAIL, no bench runs in $design"
  exit 1
fi

# Run one bench run and print pass, fail or broken
bench_run() {
  local log=$1
  shift
  timeout "$run_limit" "$simv" "$@" +period_ns=8.51 +verilator+rand+reset+1 > "$log" 2>&1
  local code=$?
  if [ "$code" = 124 ]; then
    echo "broken"
  elif grep -q '^BENCH FAIL' "$log"; then
    echo "fail"
  elif tail -n 8 "$log" | grep -q '^BENCH PASS' && ! grep -q '%Error' "$log" && [ "$code" = 0 ]; then
    echo "pass"
  else
    echo "broken"
  fi
}

# Keep at most the given number of simulations running
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
}

# Run every bench run without a fault
echo "sweep: ${#runs[@]} bench runs without a fault, $parallel at a time"
for k in "${!runs[@]}"; do
  throttle
  (
    read -ra args <<< "${runs[$k]}"
    verdict=$(bench_run "$logs/fault_free/$k.log" "${args[@]}")
    echo "$verdict" > "$logs/fault_free/$k.verdict"
  ) &
done
wait

fault_free_failed=0
declare -A cycles
for k in "${!runs[@]}"; do
  verdict=$(cat "$logs/fault_free/$k.verdict" 2>/dev/null || echo broken)
  cycles[$k]=$(grep -o '^\[edge [0-9]*\]' "$logs/fault_free/$k.log" | tail -n 1 | tr -dc '0-9')
  if [ "$verdict" != pass ] || grep -q '^stuck-at:' "$logs/fault_free/$k.log" || [ -z "${cycles[$k]}" ]; then
    tail -n 5 "$logs/fault_free/$k.log"
    echo "sweep: FAIL, ${runs[$k]} without a fault did not pass ($verdict)"
    fault_free_failed=1
  else
    echo "sweep: ${runs[$k]} passes without a fault in ${cycles[$k]} cycles"
  fi
done
if [ "$fault_free_failed" = 1 ]; then
  exit 1
fi

# Order the runs by their length in cycles
mapfile -t order < <(for k in "${!runs[@]}"; do echo "${cycles[$k]} $k"; done | sort -n -k1,1 -k2,2 | cut -d' ' -f2)

# Try one fault on the runs from the shortest, up to the first that fails
try_fault() {
  local signal=$1 bit=$2 value=$3
  local name=${signal}_${bit}_${value}
  local tried=0 verdict=survives caught_by="-" first_fail="-"
  for k in "${order[@]}"; do
    local log=$logs/faults/${name}_run$k.log
    local result
    read -ra args <<< "${runs[$k]}"
    result=$(bench_run "$log" "${args[@]}" +stuck_at_signal="$signal" +stuck_at_bit="$bit" +stuck_at_value="$value")
    tried=$((tried + 1))
    if ! grep -q "^stuck-at: $signal\[$bit\] stuck at $value" "$log"; then
      verdict=broken
      caught_by=${runs[$k]}
      first_fail="the fault was not applied"
      break
    fi
    if [ "$result" = fail ]; then
      verdict=caught
      caught_by=${runs[$k]}
      first_fail=$(grep -m 1 '^BENCH FAIL' "$log")
      break
    fi
    if [ "$result" = broken ]; then
      verdict=broken
      caught_by=${runs[$k]}
      first_fail="no verdict: $(tail -n 1 "$log")"
      break
    fi
  done
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$signal" "$bit" "$value" "$verdict" "$caught_by" "$tried" "$first_fail" \
    > "$logs/faults/$name.result"
  if [ "$verdict" = survives ]; then
    echo "sweep: $signal[$bit] stuck at $value survives all $tried runs"
  else
    echo "sweep: $signal[$bit] stuck at $value $verdict by $caught_by, run $tried"
  fi
}

# Sweep both operands of the mask, every bit, both values
echo "sweep: 64 faults on the shortest runs first, $parallel at a time"
faults=()
for signal in occupied detach; do
  for bit in $(seq 0 15); do
    for value in 0 1; do
      faults+=("$signal $bit $value")
    done
  done
done
for fault in "${faults[@]}"; do
  throttle
  try_fault $fault &
done
wait

# Write the table
status=0
caught=0
mkdir -p "$(dirname "$table")"
{
  echo "Generated by tests/sweep/level_mask_stuck_at.sh (make sweep-level-mask) with the command: $command"
  echo
  echo "Stuck-at faults on the operands of the level mask in a copy of rtl/packet_decoder.sv,"
  echo "level_mask = level_occupied & ~(detach_mask & {16{step_walk}}). Each fault was tried on"
  echo "the bench runs from the shortest, up to the first run that failed."
  echo
  echo "Bench runs without a fault, shortest first:"
  for k in "${order[@]}"; do
    printf '  %-24s %7s cycles  pass\n' "${runs[$k]}" "${cycles[$k]}"
  done
  echo
  printf '%-14s  %3s  %5s  %-24s  %-24s  %5s  %s\n' signal bit value result "caught by" tried "first BENCH FAIL line"
  for fault in "${faults[@]}"; do
    read -r signal bit value <<< "$fault"
    full=$([ "$signal" = occupied ] && echo level_occupied || echo detach_mask)
    file=$logs/faults/${signal}_${bit}_${value}.result
    if [ -f "$file" ]; then
      IFS=$'\t' read -r _ _ _ verdict caught_by tried first_fail < "$file"
    else
      verdict=broken caught_by="-" tried=0 first_fail="no result"
    fi
    case "$verdict" in
      caught)
        caught=$((caught + 1))
        result="caught"
        ;;
      survives)
        if [ "$signal" = detach ] && [ "$bit" = 15 ] && [ "$value" = 1 ]; then
          result="survives, unreachable"
        else
          result="SURVIVES"
          status=1
        fi
        caught_by="-"
        ;;
      *)
        result="run broken"
        status=1
        ;;
    esac
    if [ "$signal" = detach ] && [ "$bit" = 15 ] && [ "$value" = 1 ] && [ "$verdict" = caught ]; then
      result="caught, against the argument"
      status=1
    fi
    printf '%-14s  %3s  %5s  %-24s  %-24s  %5s  %s\n' "$full" "$bit" "$value" "$result" "$caught_by" "$tried" "$first_fail"
  done
  echo
  echo "Caught: $caught of ${#faults[@]}."
} > "$table"

# Report the survivors and the outcome
grep -E 'SURVIVES|survives|broken|against' "$table" | sed 's/^/sweep: /'
echo "sweep: $caught of ${#faults[@]} faults caught, table in $table, $((SECONDS - started)) s"
if [ "$status" != 0 ]; then
  echo "sweep: FAIL, a fault other than detach_mask[15] stuck at 1 survived, or a run gave no verdict"
  exit 1
fi
echo "sweep: PASS"
