#!/bin/bash
# Four-state check on RTL without the in_ready reset
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/four_state_rtl_reset
expected='four-state: FAIL in_ready is unknown after edge A1'
rm -rf "$work"
mkdir -p "$work"

# Copy the RTL and drop the reset of in_ready
echo "selftest: copying the RTL into $work with the in_ready reset removed"
cp -r rtl "$work/rtl"
sed -i '/if (!rst_n) begin/,/end else begin/ { /in_ready <= 1.b0;/d }' "$work/rtl/input_buffer.sv"
if cmp -s rtl/input_buffer.sv "$work/rtl/input_buffer.sv"; then
  echo "selftest: FAIL, the in_ready reset was not found in rtl/input_buffer.sv"
  exit 1
fi

# Run the check, which must fail on in_ready
echo "selftest: running the four-state check on the copy"
RTL=1 RTL_ROOT="$work" FOUR_STATE_DIR="$work/sim" scripts/four_state.sh > "$work/check.log" 2>&1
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
