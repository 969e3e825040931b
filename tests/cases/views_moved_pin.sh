#!/bin/bash
# Views check on an abstract with out_valid on the west edge
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/views_moved_pin
source_views=$(realpath "${VIEWS:-build/witham_bts/views}")
source_odb=${VIEWS_ODB:-build/witham_bts/final/witham_bts.odb}
expected='^LEF pin edges +wrong: out_valid \(west, not east\) .* FAIL$'
rm -rf "$work"
mkdir -p "$work/views"

# Link the views, with a copy of the abstract whose out_valid is moved from
# the east edge to the same height on the west edge
for file in "$source_views"/*; do
  ln -s "$file" "$work/views/$(basename "$file")"
done
rm "$work/views/witham_bts.lef"
echo "selftest: writing $work/views/witham_bts.lef with out_valid on the west edge"
cat > "$work/move.tcl" <<'TCL'
lassign $argv source target
set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel
set pin ""
set moved 0
set out {}
foreach line $lines {
  regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin
  if {$pin eq "out_valid" && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
    set line "$head[format {%.3f %s %.3f %s} 0 $y0 [expr {$x1 - $x0}] $y1]$tail"
    incr moved
  }
  lappend out $line
}
if {$moved != 1} {
  error "moved $moved shapes of out_valid"
}
set channel [open $target w]
puts $channel [join $out \n]
close $channel
TCL
if ! tclsh "$work/move.tcl" "$source_views/witham_bts.lef" "$work/views/witham_bts.lef" > "$work/move.log" 2>&1; then
  cat "$work/move.log"
  echo "selftest: FAIL, cannot write the abstract with the moved pin"
  exit 1
fi

# Run the layout part of the views check, which must fail on out_valid
echo "selftest: running the views check on the copy"
VIEWS="$work/views" VIEWS_ODB="$source_odb" VIEWS_WORK="$work/check" VIEWS_REPORT="$work/views_check.txt" \
  VIEWS_PARTS=layout scripts/check_views.sh > "$work/check.log" 2>&1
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
