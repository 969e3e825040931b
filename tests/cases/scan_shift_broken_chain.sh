#!/bin/bash
# Scan shift check on a netlist with two chains crossed
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/scan_shift_broken_chain
netlist=${NETLIST:-build/witham_bts/final/witham_bts.v}
expected='scan shift: chain [25] FAIL, [0-9]+ flops, [0-9]+ of [0-9]+ bits differ'
rm -rf "$work"
mkdir -p "$work"

# Swap the scan inputs of the 201st flops of chains 2 and 5. Both chains keep
# their lengths, so only the pattern comparison can see the crossing.
echo "selftest: copying $netlist into $work with chains 2 and 5 crossed"
if [ ! -r "$netlist" ]; then
  echo "selftest: FAIL, cannot read $netlist"
  exit 1
fi
if ! python3 tests/cases/scan_chain_edit.py "$netlist" "$work/witham_bts.v" swap --chains 2 5 --position 200 > "$work/edit.log" 2>&1; then
  cat "$work/edit.log"
  echo "selftest: FAIL, cannot cross the chains in $netlist"
  exit 1
fi
cat "$work/edit.log"

# Run the check, which must fail on chains 2 and 5 alone
echo "selftest: running the scan shift check on the copy"
NETLIST="$work/witham_bts.v" SCAN_SHIFT_DIR="$work/sim" scripts/scan_shift.sh > "$work/check.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the scan shift check passed on the copy"
  exit 1
fi
failed=$(grep -E -c "^$expected" "$work/check.log")
passed=$(grep -E -c '^scan shift: chain [0-7] PASS,' "$work/check.log")
if [ "$failed" != 2 ] || [ "$passed" != 6 ] || grep -q 'not balanced\|chains hold' "$work/check.log"; then
  tail -n 20 "$work/check.log"
  echo "selftest: FAIL, the check did not fail on chains 2 and 5 alone with: $expected"
  exit 1
fi
echo "selftest: pass, the check failed with:"
grep -E "^$expected" "$work/check.log"
