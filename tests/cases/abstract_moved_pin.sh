#!/bin/bash
# Abstract comparison on a copy with out_valid moved one track
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/abstract_moved_pin
source_lef=${ABSTRACT:-build/witham_bts/views/witham_bts.lef}
rm -rf "$work"
mkdir -p "$work"

# Compare an unchanged copy, which must pass
echo "selftest: comparing $source_lef with an unchanged copy"
cp "$source_lef" "$work/unchanged.lef"
if ! scripts/compare_abstract.py "$source_lef" "$work/unchanged.lef" > "$work/unchanged.log" 2>&1; then
  tail -n 5 "$work/unchanged.log"
  echo "selftest: FAIL, the comparison fails on an unchanged copy"
  exit 1
fi

# Write a copy whose out_valid shape is one Metal3 track (0.42 um) further north
echo "selftest: writing $work/moved.lef with out_valid moved 0.42 um north"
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
    set line "$head[format {%s %.3f %s %.3f} $x0 [expr {$y0 + 0.42}] $x1 [expr {$y1 + 0.42}]]$tail"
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
if ! tclsh "$work/move.tcl" "$source_lef" "$work/moved.lef" > "$work/move.log" 2>&1; then
  cat "$work/move.log"
  echo "selftest: FAIL, cannot write the abstract with the moved pin"
  exit 1
fi

# Compare the copy, which must fail on out_valid alone
echo "selftest: comparing $source_lef with the copy"
scripts/compare_abstract.py "$source_lef" "$work/moved.lef" --report "$work/compare.txt" > "$work/compare.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the comparison passed on the copy"
  exit 1
fi
for expected in '^difference: pin out_valid: RECT Metal3 .* only in the reference$' \
  '^difference: pin out_valid: RECT Metal3 .* only in the new abstract$' '^result: FAIL, 2 differences$'; do
  if [ ! -r "$work/compare.txt" ] || ! grep -E -q "$expected" "$work/compare.txt"; then
    tail -n 10 "$work/compare.log"
    echo "selftest: FAIL, the comparison failed without the line: $expected"
    exit 1
  fi
done
echo "selftest: pass, the comparison failed with:"
grep -E '^(difference|result):' "$work/compare.txt" | sed 's/^/selftest:   /'
