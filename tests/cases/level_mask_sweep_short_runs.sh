#!/bin/bash
# Level mask sweep on the shortest bench run alone
set -uo pipefail

design=${LEVEL_MASK_DESIGN:-design.json}
build=${LEVEL_MASK_SWEEP_DIR:-build/level_mask_sweep}
out=$build/short_runs
if [ ! -f "$design" ]; then
  echo "sweep-short-runs: FAIL, no $design"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# Copy design.json with the return bus run alone, which leaves low levels
# unfilled and detach bits untested
if ! python3 - "$design" "$out/design.json" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
design["bench"]["plusargs"] = [run for run in design["bench"]["plusargs"] if run == "+test=rbus +seed=2"]
if len(design["bench"]["plusargs"]) != 1:
    sys.exit("sweep-short-runs: no run +test=rbus +seed=2 in design.json")
json.dump(design, open(sys.argv[2], "w"), indent=2)
PYTHON
then
  exit 1
fi

# Expect the sweep to fail and to list level_occupied[0] stuck at 0 as surviving
echo "sweep-short-runs: sweeping with +test=rbus +seed=2 alone"
LEVEL_MASK_DESIGN=$out/design.json LEVEL_MASK_SWEEP_DIR=$build LEVEL_MASK_SWEEP_LOGS=$out \
  LEVEL_MASK_SWEEP_TABLE=$out/table.txt tests/sweep/level_mask_stuck_at.sh > "$out/sweep.log" 2>&1
code=$?
if [ "$code" != 0 ] && grep -q -E '^level_occupied +0 +0 +SURVIVES' "$out/table.txt" \
  && grep -q '^sweep: FAIL, a fault other than' "$out/sweep.log"; then
  echo "sweep-short-runs: the sweep failed with: $(grep -m 1 '^sweep: FAIL' "$out/sweep.log")"
  echo "sweep-short-runs: $(grep -c SURVIVES "$out/table.txt") faults listed as surviving, as expected"
  exit 0
fi
tail -n 5 "$out/sweep.log"
echo "sweep-short-runs: FAIL, the sweep did not fail on a surviving fault (exit $code)"
exit 1
