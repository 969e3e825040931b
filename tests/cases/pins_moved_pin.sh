#!/bin/bash
# Pin check on a copy with in_valid one track north
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/pins_moved_pin
pin=in_valid
pitch=0.42
rm -rf "$work"
mkdir -p "$work"
if [ -z "${PINS_ODB:-}" ] && [ -z "${PINS_LEF:-}" ]; then
  echo "selftest: FAIL, set PINS_ODB or PINS_LEF to a design that passes the pin check"
  exit 1
fi

# Run the check, expecting pass or fail
run_check() {
  local expect=$1 log=$2
  shift 2
  env "$@" openroad -no_init -threads 1 -exit scripts/check_pins.tcl > "$log" 2>&1
  local status=$?
  if [ "$expect" = pass ] && [ "$status" != 0 ]; then
    tail -n 20 "$log"
    echo "selftest: FAIL, the check does not pass on the unchanged input, see $log"
    return 1
  fi
  if [ "$expect" = fail ] && [ "$status" = 0 ]; then
    echo "selftest: FAIL, the check passed with $pin moved, see $log"
    return 1
  fi
  return 0
}

# Look for the moved pin's mismatch and the failing summary
expect_mismatch() {
  local log=$1
  if ! grep -q "^pins check: mismatch: $pin " "$log" || ! grep -q "^pins check: FAIL, 1 mismatch against" "$log"; then
    tail -n 20 "$log"
    echo "selftest: FAIL, the check failed without one mismatch on $pin"
    return 1
  fi
  echo "selftest: pass, the check failed with: $(grep "^pins check: mismatch: $pin " "$log")"
}

status=0

# Move the pin in a copy of the database with the tool's own command
if [ -n "${PINS_ODB:-}" ]; then
  echo "selftest: checking $PINS_ODB as it is"
  if run_check pass "$work/odb_unchanged.log" CHECK_PINS_ODB="$PINS_ODB"; then
    echo "selftest: writing $work/moved.odb with $pin $pitch um north"
    cat > "$work/move.tcl" <<TCL
read_db $PINS_ODB
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
set bterm [\$block findBTerm $pin]
set box [lindex [[lindex [\$bterm getBPins] 0] getBoxes] 0]
set layer [[\$box getTechLayer] getName]
set before [list [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]]
lassign \$before x0 y0 x1 y1
set center [list [expr {(\$x0 + \$x1) / 2.0 / \$dbu}] [expr {(\$y0 + \$y1) / 2.0 / \$dbu + $pitch}]]
set size [list [expr {double(\$x1 - \$x0) / \$dbu}] [expr {double(\$y1 - \$y0) / \$dbu}]]
place_pin -pin_name $pin -layer \$layer -location \$center -pin_size \$size
set box [lindex [[lindex [\$bterm getBPins] 0] getBoxes] 0]
set after [list [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]]
puts "moved $pin from \$before to \$after"
if {[lindex \$after 1] - [lindex \$before 1] != round($pitch * \$dbu)} {
  error "$pin did not move by one track"
}
write_db $work/moved.odb
TCL
    if ! openroad -no_init -threads 1 -exit "$work/move.tcl" > "$work/move_odb.log" 2>&1; then
      tail -n 20 "$work/move_odb.log"
      echo "selftest: FAIL, cannot write the database with the moved pin"
      status=1
    else
      grep "^moved" "$work/move_odb.log"
      echo "selftest: checking $work/moved.odb"
      run_check fail "$work/odb_moved.log" CHECK_PINS_ODB="$work/moved.odb" && expect_mismatch "$work/odb_moved.log" || status=1
    fi
  else
    status=1
  fi
fi

# Move the pin in a copy of the abstract
if [ -n "${PINS_LEF:-}" ]; then
  echo "selftest: checking $PINS_LEF as it is"
  if run_check pass "$work/lef_unchanged.log" CHECK_PINS_LEF="$PINS_LEF"; then
    echo "selftest: writing $work/moved.lef with $pin $pitch um north"
    awk -v pin="$pin" -v pitch="$pitch" '
      $1 == "PIN" { current = $2 }
      $1 == "END" && $2 == current { current = "" }
      current == pin && $1 == "RECT" { sub(/RECT.*/, sprintf("RECT  %s %.3f %s %.3f ;", $2, $3 + pitch, $4, $5 + pitch)); moved++ }
      { print }
      END { if (moved != 1) { print "moved " moved " shapes" > "/dev/stderr"; exit 1 } }
    ' "$PINS_LEF" > "$work/moved.lef" 2> "$work/move_lef.log"
    if [ $? != 0 ]; then
      cat "$work/move_lef.log"
      echo "selftest: FAIL, cannot write the abstract with the moved pin"
      status=1
    else
      diff "$PINS_LEF" "$work/moved.lef" | grep '^[<>]'
      echo "selftest: checking $work/moved.lef"
      run_check fail "$work/lef_moved.log" CHECK_PINS_LEF="$work/moved.lef" && expect_mismatch "$work/lef_moved.log" || status=1
    fi
  else
    status=1
  fi
fi
exit $status
