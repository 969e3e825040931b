#!/bin/bash
# Pin check on a copy with the die one row pair larger
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/pins_grown_die
rm -rf "$work"
mkdir -p "$work"
if [ -z "${PINS_ODB:-}" ] && [ -z "${PINS_LEF:-}" ]; then
  echo "selftest: FAIL, set PINS_ODB or PINS_LEF to a design that passes the pin check"
  exit 1
fi
status=0

# Run the check, which must fail on the die
expect_die() {
  local name=$1
  shift
  env "$@" openroad -no_init -threads 1 -exit scripts/check_pins.tcl > "$work/$name.log" 2>&1
  local result=$?
  if [ "$result" = 0 ]; then
    echo "selftest: FAIL, the pin check passed on the grown die"
    return 1
  fi
  if ! grep -q "^pins check: mismatch: die " "$work/$name.log" || ! grep -q "^pins check: FAIL, " "$work/$name.log"; then
    tail -n 20 "$work/$name.log"
    echo "selftest: FAIL, the check failed without a die mismatch"
    return 1
  fi
  echo "selftest: pass, the check failed with: $(grep -m 1 "^pins check: mismatch: die " "$work/$name.log")"
  echo "selftest: $(grep "^pins check: FAIL" "$work/$name.log")"
}

# Grow the die of a copy of the database to 325 rows, 2,502.36 x 1,251.18 um
if [ -n "${PINS_ODB:-}" ]; then
  echo "selftest: writing $work/grown.odb with a 2502.36 x 1251.18 um die"
  cat > "$work/grow.tcl" <<TCL
read_db $PINS_ODB
set block [ord::get_db_block]
set core [\$block getCoreArea]
set dbu [\$block getDbUnitsPerMicron]
set core_um [lmap side {xMin yMin xMax yMax} {expr {double([\$core \$side]) / \$dbu}}]
initialize_floorplan -site CoreSite -die_area {0 0 2502.36 1251.18} -core_area \$core_um
write_db $work/grown.odb
TCL
  if ! openroad -no_init -threads 1 -exit "$work/grow.tcl" > "$work/grow_odb.log" 2>&1; then
    tail -n 20 "$work/grow_odb.log"
    echo "selftest: FAIL, cannot write the database with the grown die"
    status=1
  else
    expect_die odb CHECK_PINS_ODB="$work/grown.odb" || status=1
  fi
fi

# Grow the die of a copy of the abstract
if [ -n "${PINS_LEF:-}" ]; then
  echo "selftest: writing $work/grown.lef with SIZE 2502.36 BY 1251.18"
  sed 's/^\( *SIZE \).* BY .* ;/\12502.36 BY 1251.18 ;/' "$PINS_LEF" > "$work/grown.lef"
  if ! grep -q "SIZE 2502.36 BY 1251.18 ;" "$work/grown.lef"; then
    echo "selftest: FAIL, cannot write the abstract with the grown die"
    status=1
  else
    expect_die lef CHECK_PINS_LEF="$work/grown.lef" || status=1
  fi
fi
exit $status
