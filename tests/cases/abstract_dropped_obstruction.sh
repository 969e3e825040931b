#!/bin/bash
# Abstract comparison on a copy without one Metal3 obstruction
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/abstract_dropped_obstruction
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

# Write a copy without the first Metal3 rectangle of the obstructions
echo "selftest: writing $work/dropped.lef without the first Metal3 obstruction"
cat > "$work/drop.tcl" <<'TCL'
lassign $argv source target
set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel
set section 0
set layer ""
set dropped {}
set out {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section 1
  } elseif {$section && [regexp {^\s*END\s*$} $line]} {
    set section 0
  } elseif {$section} {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$layer eq "Metal3" && $dropped eq "" && [regexp {^\s*RECT\s} $line]} {
      set dropped [string trim $line]
      continue
    }
  }
  lappend out $line
}
if {$dropped eq ""} {
  error "no Metal3 obstruction in $source"
}
set channel [open $target w]
puts $channel [join $out \n]
close $channel
puts "dropped: $dropped"
TCL
if ! tclsh "$work/drop.tcl" "$source_lef" "$work/dropped.lef" > "$work/drop.log" 2>&1; then
  cat "$work/drop.log"
  echo "selftest: FAIL, cannot write the abstract without the obstruction"
  exit 1
fi
echo "selftest: $(cat "$work/drop.log")"

# Compare the copy, which must fail on that obstruction alone
echo "selftest: comparing $source_lef with the copy"
scripts/compare_abstract.py "$source_lef" "$work/dropped.lef" --report "$work/compare.txt" > "$work/compare.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the comparison passed on the copy"
  exit 1
fi
for expected in '^difference: obstruction RECT Metal3 .* only in the reference$' '^result: FAIL, 1 difference$'; do
  if [ ! -r "$work/compare.txt" ] || ! grep -E -q "$expected" "$work/compare.txt"; then
    tail -n 10 "$work/compare.log"
    echo "selftest: FAIL, the comparison failed without the line: $expected"
    exit 1
  fi
done
echo "selftest: pass, the comparison failed with:"
grep -E '^(difference|result):' "$work/compare.txt" | sed 's/^/selftest:   /'
