#!/bin/bash
# Floorplan check on a database with one memory flipped
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/floorplan_flipped_macro
source_odb=${CHECK_ODB:-build/witham_bts/3_place.odb}
expected='u_mem_pos_y +R0, pins south +MX, pins north +FAIL'
rm -rf "$work"
mkdir -p "$work"

# Copy the placed database with u_mem_pos_y turned to R0, pins facing south
echo "selftest: writing $work/3_place.odb from $source_odb with u_mem_pos_y flipped"
cat > "$work/flip.tcl" <<TCL
read_db $source_odb
set flipped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_mem_pos_y/u_macro [\$inst getName]]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R0
    \$inst setPlacementStatus LOCKED
    incr flipped
  }
}
if {\$flipped != 1} {
  error "found \$flipped u_mem_pos_y macros"
}
write_db $work/3_place.odb
TCL
if ! openroad -no_init -threads 1 -exit "$work/flip.tcl" > "$work/flip.log" 2>&1; then
  tail -n 20 "$work/flip.log"
  echo "selftest: FAIL, cannot write the flipped database"
  exit 1
fi

# Run the check, which must fail on u_mem_pos_y
echo "selftest: running the floorplan check on the copy"
CHECK_ODB="$work/3_place.odb" CHECK_FLOORPLAN_ODB="$(dirname "$source_odb")/2_1_floorplan.odb" \
  CHECK_REPORT="$work/floorplan_check.txt" \
  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the floorplan check passed on the copy"
  exit 1
fi
if ! grep -E -q "$expected" "$work/floorplan_check.txt"; then
  tail -n 20 "$work/check.log"
  echo "selftest: FAIL, the check failed without the row: $expected"
  exit 1
fi
echo "selftest: pass, the check failed with: $(grep -E "$expected" "$work/floorplan_check.txt" | tr -s ' ')"
