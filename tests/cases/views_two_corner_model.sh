#!/bin/bash
# Views check on a fast model written with both corners loaded
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/views_two_corner_model
source_views=$(realpath "${VIEWS:-build/witham_bts/views}")
source_odb=$(realpath "${VIEWS_ODB:-build/witham_bts/final/witham_bts.odb}")
expected='^clock-to-output, fast below slow +[0-9]+ outputs, fast up to [0-9]+% of slow, above 60% on [0-9]+: .* FAIL$'
rm -rf "$work"
mkdir -p "$work/views"

# Link the views but the fast model
for file in "$source_views"/*; do
  ln -s "$file" "$work/views/$(basename "$file")"
done
rm "$work/views/witham_bts_fast.lib"

# Write the fast model from its own constraints, but in a session that has
# the slow corner loaded as well
echo "selftest: writing $work/views/witham_bts_fast.lib with the slow and fast corners loaded"
cat > "$work/two_corners.tcl" <<TCL
source flow/config.tcl
source flow/session.tcl
read_db $source_odb
read_corners {slow fast}
source \$platform_dir/setRC.tcl
read_spef -corner slow $source_views/witham_bts_slow.spef
read_spef -corner fast $source_views/witham_bts_fast.spef
read_sdc $source_views/witham_bts_fast.sdc
write_timing_model -library_name witham_bts_fast -cell_name witham_bts -scene fast $work/views/witham_bts_fast.lib
TCL
if ! openroad -no_init -threads 4 -exit "$work/two_corners.tcl" > "$work/two_corners.log" 2>&1; then
  tail -n 20 "$work/two_corners.log"
  echo "selftest: FAIL, cannot write the fast model with two corners"
  exit 1
fi

# Run the timing part of the views check, which must fail on the fast
# model's clock-to-output
echo "selftest: running the views check on the copy"
VIEWS="$work/views" VIEWS_ODB="$source_odb" VIEWS_WORK="$work/check" VIEWS_REPORT="$work/views_check.txt" \
  VIEWS_PARTS=timing scripts/check_views.sh > "$work/check.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the views check passed on the copy"
  exit 1
fi
if [ ! -r "$work/views_check.txt" ] || ! grep -E -q "$expected" "$work/views_check.txt"; then
  tail -n 20 "$work/check.log"
  echo "selftest: FAIL, the views check failed without the row: $expected"
  exit 1
fi
echo "selftest: pass, the views check failed with: $(grep -E "$expected" "$work/views_check.txt" | tr -s ' ')"
