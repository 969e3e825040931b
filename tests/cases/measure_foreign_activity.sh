#!/bin/bash
# Routed measurement with an activity entry that names no pin
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/measure_foreign_activity
source_odb=${MEASURE_ODB:-build/witham_bts/final/witham_bts.odb}
source_spef=${MEASURE_SPEF:-${source_odb%.odb}.spef}
source_activity=${MEASURE_ACTIVITY:-build/signoff/full/activity/activity.tcl}
expected_activity='^workload activity +1 of [0-9]+ entries name no pin or port +every entry on a pin +not measured$'
expected_power='^power, typical +no workload activity +<= 84\.0 mW \(1\.1: 87\.09\) +not measured$'
rm -rf "$work"
mkdir -p "$work"

# Copy the workload activity with the first pin entry renamed
echo "selftest: writing $work/activity.tcl from $source_activity with one pin renamed"
if [ ! -r "$source_activity" ]; then
  echo "selftest: FAIL, cannot read $source_activity"
  exit 1
fi
awk '!done && /^set "::so::activity\(.*\.[^.]*\)" /{sub(/\)" \{/, "_absent)\" {"); done = 1; print "renamed: " $0 > "/dev/stderr"} {print}' \
  "$source_activity" > "$work/activity.tcl" 2> "$work/renamed.txt"
if ! grep -q '^renamed: ' "$work/renamed.txt"; then
  echo "selftest: FAIL, no pin entry in $source_activity"
  exit 1
fi
cat "$work/renamed.txt"

# Run the measurement, which must fail on the activity without judging power
echo "selftest: running the routed measurement with the renamed entry"
MEASURE_ODB="$source_odb" MEASURE_SPEF="$source_spef" MEASURE_ACTIVITY="$work/activity.tcl" \
  MEASURE_REPORT="$work/routed_measurements.txt" \
  openroad -no_init -threads 2 -exit scripts/measure_routed.tcl > "$work/measure.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the routed measurement passed with the renamed entry"
  exit 1
fi
for expected in "$expected_activity" "$expected_power"; do
  if [ ! -r "$work/routed_measurements.txt" ] || ! grep -E -q "$expected" "$work/routed_measurements.txt"; then
    tail -n 20 "$work/measure.log"
    echo "selftest: FAIL, the measurement failed without the row: $expected"
    exit 1
  fi
done
echo "selftest: pass, the measurement failed with: $(grep -E "$expected_activity" "$work/routed_measurements.txt" | tr -s ' ')"
