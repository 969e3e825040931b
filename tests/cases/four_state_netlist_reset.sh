#!/bin/bash
# Four-state check on a netlist without the in_ready reset
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/four_state_netlist_reset
netlist=${NETLIST:-build/witham_bts/synth/witham_bts.v}
expected='four-state: FAIL in_ready is unknown after edge A1'
rm -rf "$work"
mkdir -p "$work"

# Copy the netlist and tie the in_ready flop's reset inactive
echo "selftest: copying $netlist into $work with the in_ready reset tied off"
if [ ! -r "$netlist" ]; then
  echo "selftest: FAIL, cannot read $netlist"
  exit 1
fi
sed '/ \\in_ready\$_DFF/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' "$netlist" > "$work/witham_bts.v"
if cmp -s "$netlist" "$work/witham_bts.v"; then
  echo "selftest: FAIL, no in_ready flop with a reset in $netlist"
  exit 1
fi

# Run the check, which must fail on in_ready
echo "selftest: running the four-state check on the copy"
NETLIST="$work/witham_bts.v" FOUR_STATE_DIR="$work/sim" scripts/four_state.sh > "$work/check.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the four-state check passed on the copy"
  exit 1
fi
if ! grep -q "^$expected" "$work/check.log"; then
  tail -n 20 "$work/check.log"
  echo "selftest: FAIL, the check failed without reporting: $expected"
  exit 1
fi
echo "selftest: pass, the check failed with: $expected"
