#!/bin/bash
# Scan shift check on a netlist with one flop left off a chain
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/scan_shift_short_chain
netlist=${NETLIST:-build/witham_bts/final/witham_bts.v}
rm -rf "$work"
mkdir -p "$work"

# Connect the scan input of the 301st flop of chain 3 to that of the 300th
echo "selftest: copying $netlist into $work with one flop of chain 3 bypassed"
if [ ! -r "$netlist" ]; then
  echo "selftest: FAIL, cannot read $netlist"
  exit 1
fi
if ! python3 tests/cases/scan_chain_edit.py "$netlist" "$work/witham_bts.v" bypass --chains 3 --position 299 > "$work/edit.log" 2>&1; then
  cat "$work/edit.log"
  echo "selftest: FAIL, cannot bypass a flop in $netlist"
  exit 1
fi
cat "$work/edit.log"
scan_flops=$(grep -c -E '^[[:space:]]*sg13g2_sdf[a-z]+_[0-9]+[[:space:]]' "$netlist")
expected="scan shift: FAIL, chains hold $(( scan_flops - 1 )) flops, the netlist $scan_flops scan flops"

# Run the check, which must fail on the flop count
echo "selftest: running the scan shift check on the copy"
NETLIST="$work/witham_bts.v" SCAN_SHIFT_DIR="$work/sim" scripts/scan_shift.sh > "$work/check.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the scan shift check passed on the copy"
  exit 1
fi
if ! grep -q "^$expected" "$work/check.log"; then
  tail -n 20 "$work/check.log"
  echo "selftest: FAIL, the check failed without reporting: $expected"
  exit 1
fi
echo "selftest: pass, the check failed with: $expected"
