#!/bin/bash
# Routed measurement without its parasitics
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/measure_missing_spef
source_odb=${MEASURE_ODB:-build/witham_bts/final/witham_bts.odb}
missing="$work/witham_bts.spef"
expected="measure: cannot read $missing"
rm -rf "$work"
mkdir -p "$work"

# Run the measurement on the routed database with a SPEF that does not exist
echo "selftest: running the routed measurement on $source_odb with $missing, which does not exist"
MEASURE_ODB="$source_odb" MEASURE_SPEF="$missing" MEASURE_REPORT="$work/routed_measurements.txt" \
  openroad -no_init -threads 2 -exit scripts/measure_routed.tcl > "$work/measure.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the routed measurement passed without parasitics"
  exit 1
fi
if ! grep -q -F "$expected" "$work/measure.log"; then
  tail -n 20 "$work/measure.log"
  echo "selftest: FAIL, the measurement failed without reporting: $expected"
  exit 1
fi
echo "selftest: pass, the measurement failed with: $(grep -m 1 -F "$expected" "$work/measure.log")"
