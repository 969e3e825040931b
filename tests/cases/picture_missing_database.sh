#!/bin/bash
# ECO cell list without a database
set -uo pipefail

work=${SELFTEST_DIR:-build/picture_level_mask/selftest}/picture_missing_database
missing="$work/witham_bts.odb"
expected="eco cells: cannot read $missing"
rm -rf "$work"
mkdir -p "$work"

# Compare 1.0's final database with one that does not exist
echo "selftest: listing the ECO's cells against $missing, which does not exist"
openroad -python -no_init -threads 1 scripts/eco_cells.py --before "${BASE_ODB:-build/witham_bts/final/witham_bts.odb}" \
  --after "$missing" --out "$work/eco_cells.txt" > "$work/eco_cells.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the cell list was made without a database"
  exit 1
fi
if ! grep -q -F "$expected" "$work/eco_cells.log"; then
  tail -n 20 "$work/eco_cells.log"
  echo "selftest: FAIL, the cell list failed without reporting: $expected"
  exit 1
fi
if [ -e "$work/eco_cells.txt" ]; then
  echo "selftest: FAIL, the cell list was written although it failed"
  exit 1
fi
echo "selftest: pass, the cell list failed with: $(grep -m 1 -F "$expected" "$work/eco_cells.log")"
