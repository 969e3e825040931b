#!/bin/bash
# ECO cell list of a database against itself
set -uo pipefail

work=${SELFTEST_DIR:-build/picture_level_mask/selftest}/picture_same_database
database=${ECO_ODB:-build/witham_bts_eco/final/witham_bts.odb}
expected="eco cells: no logic cells added"
rm -rf "$work"
mkdir -p "$work"

# Compare 1.1's final database with itself, which adds no cell
echo "selftest: listing the ECO's cells between $database and itself"
openroad -python -no_init -threads 1 scripts/eco_cells.py --before "$database" --after "$database" \
  --out "$work/eco_cells.txt" > "$work/eco_cells.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the cell list passed with no added cell"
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
