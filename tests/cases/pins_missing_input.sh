#!/bin/bash
# Pin check without its table, database or abstract
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/pins_missing_input
rm -rf "$work"
mkdir -p "$work"
status=0

# Run the check on one missing file, which must stop it
expect_stop() {
  local name=$1 missing=$2
  shift 2
  echo "selftest: running the pin check without $missing"
  env "$@" openroad -no_init -threads 1 -exit scripts/check_pins.tcl > "$work/$name.log" 2>&1
  local result=$?
  if [ "$result" = 0 ]; then
    echo "selftest: FAIL, the pin check passed without $missing"
    return 1
  fi
  if ! grep -q "^pins check: cannot read $missing" "$work/$name.log" \
      || ! grep -q "^pins check: FAIL, the check could not run" "$work/$name.log"; then
    tail -n 20 "$work/$name.log"
    echo "selftest: FAIL, the check failed without reporting the missing $missing"
    return 1
  fi
  echo "selftest: pass, the check failed with: $(grep -m 1 "^pins check: cannot read" "$work/$name.log")"
}

expect_stop database "$work/3_place.odb" CHECK_PINS_ODB="$work/3_place.odb" || status=1
expect_stop abstract "$work/witham_bts.lef" CHECK_PINS_LEF="$work/witham_bts.lef" || status=1
touch "$work/witham_bts.lef"
expect_stop table "$work/pins.tsv" CHECK_PINS_TABLE="$work/pins.tsv" CHECK_PINS_LEF="$work/witham_bts.lef" || status=1
exit $status
