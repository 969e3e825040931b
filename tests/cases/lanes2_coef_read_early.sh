#!/bin/bash
# Two-lane bench on a copy whose coefficient reads come one stage early
#
# With LANES=2 the list walker reads axis a's coefficient word at stage 1+a.
# The copy reads it at stage a instead, with the address still that of stage
# 1+a, a fault that no run with LANES=3 can show, because that lane count
# takes the other branch of the generate. Every run of scripts/bench_lanes2.sh
# must fail on it.
set -uo pipefail

design=${LANES2_FAULT_DESIGN:-design.json}
out=${LANES2_FAULT_DIR:-build/bench_lanes2_fault}
if [ ! -f "$design" ]; then
  echo "lanes2-fault: FAIL, no $design"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/rtl"

# Copy the RTL and put the fault into the copy of list_walker.sv
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
for file in $files; do
  cp "$file" "$out/rtl/" || exit 1
done
if ! python3 - "$out/rtl/list_walker.sv" <<'PYTHON'
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
old = "      assign coef_read[axis] = stage_particle[1+axis] & advance;\n"
new = "      assign coef_read[axis] = stage_particle[0+axis] & advance;\n"
if text.count(old) != 1:
    sys.exit("lanes2-fault: cannot find the two-lane coefficient read in list_walker.sv")
path.write_text(text.replace(old, new))
PYTHON
then
  exit 1
fi

# A design file that lists the copies and keeps the bench and its runs
if ! python3 - "$design" "$out" <<'PYTHON'
import json
import os
import sys

design, out = sys.argv[1], sys.argv[2]
data = json.load(open(design))
data["files"] = [os.path.join(out, "rtl", os.path.basename(f)) for f in data["files"]]
json.dump(data, open(os.path.join(out, "design.json"), "w"), indent=2)
PYTHON
then
  echo "lanes2-fault: FAIL, cannot write the design file of the copy"
  exit 1
fi
runs=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design") || exit 1

# Run the check on the copy; it must fail, and so must every run
LANES2_DESIGN="$out/design.json" LANES2_DIR="$out/bench" scripts/bench_lanes2.sh > "$out/check.log" 2>&1
status=$?
failed=$(grep -c '^bench-lanes2: .*: FAIL: BENCH FAIL' "$out/check.log")
passed=$(grep -c '^bench-lanes2: .*: BENCH PASS' "$out/check.log")
first=$(grep -m 1 '^bench-lanes2: .*: FAIL: ' "$out/check.log")
if [ "$status" != 0 ] && [ "$failed" = "$runs" ] && [ "$passed" = 0 ]; then
  echo "lanes2-fault: the two-lane bench fails on the early coefficient read, $failed of $runs runs with a BENCH FAIL line; first: ${first#bench-lanes2: }"
  exit 0
fi
tail -n 20 "$out/check.log"
echo "lanes2-fault: FAIL, the two-lane bench exited $status with $failed of $runs runs failing and $passed passing on the early coefficient read"
exit 1
