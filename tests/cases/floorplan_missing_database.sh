#!/bin/bash
# Floorplan check without a database
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/floorplan_missing_database
expected='floorplan check: cannot read'
rm -rf "$work"
mkdir -p "$work"

# Run the check on a database that does not exist
echo "selftest: running the floorplan check on $work/3_place.odb, which does not exist"
CHECK_ODB="$work/3_place.odb" CHECK_REPORT="$work/floorplan_check.txt" \
  openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the floorplan check passed without a database"
  exit 1
fi
if ! grep -q "$expected" "$work/check.log"; then
  tail -n 20 "$work/check.log"
  echo "selftest: FAIL, the check failed without reporting: $expected"
  exit 1
fi
echo "selftest: pass, the check failed with: $(grep -m 1 "$expected" "$work/check.log")"
