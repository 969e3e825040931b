#!/bin/bash
# Clock estimate without its inputs or with a clock net left bare
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/clock_estimate_bare_clock_net
odb=${CLOCK_ESTIMATE_ROUTED_ODB:-build/witham_bts/final/witham_bts.odb}
spef=${CLOCK_ESTIMATE_SPEF:-build/signoff/full/parasitics/slow_1p08V_125C.spef}
rm -rf "$work"
mkdir -p "$work"

# Copy the parasitics without the first leaf net of the clock tree: the
# tree builder's clknet_leaf_* or a level-1 net of flow/clock_tree.tcl
net=$(grep -m 1 -E '^\*[0-9]+ (clknet_leaf_[^/\\]*|[rg]tree[^/\\ ]*_l1_[0-9]+_net)$' "$spef" | cut -d ' ' -f 2)
index=$(grep -m 1 -E "^\*[0-9]+ $net\$" "$spef" | cut -d ' ' -f 1)
if [ -z "$net" ] || [ -z "$index" ]; then
  echo "selftest: FAIL, $spef names no clock leaf net"
  exit 1
fi
echo "selftest: copying $spef without the clock net $net"
awk -v net="$index" '
  $1 == "*D_NET" && $2 == net { skip = 1 }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }
' "$spef" > "$work/bare.spef"

# Run one step of the estimate and expect it to fail with a message
failed=0
expect_failure() {
  local case=$1 step=$2 cts=$3 routed=$4 parasitics=$5 expected=$6
  echo "selftest: $case"
  CLOCK_ESTIMATE_STEP=$step CLOCK_ESTIMATE_DIR="$work/$case" CLOCK_ESTIMATE_CTS_ODB="$cts" \
    CLOCK_ESTIMATE_ROUTED_ODB="$routed" CLOCK_ESTIMATE_SPEF="$parasitics" \
    openroad -no_init -threads 2 -exit scripts/clock_estimate.tcl > "$work/$case.log" 2>&1
  local status=$?
  if [ "$status" = 0 ]; then
    echo "selftest: FAIL, $case ran without an error"
    failed=1
  elif ! grep -q -F "$expected" "$work/$case.log"; then
    tail -n 20 "$work/$case.log"
    echo "selftest: FAIL, $case failed without reporting: $expected"
    failed=1
  else
    echo "selftest: pass, $case failed with: $(grep -m 1 -F "$expected" "$work/$case.log")"
  fi
}

expect_failure missing_cts_database estimate "$work/missing.odb" "$odb" "$spef" \
  "clock estimate: cannot read $work/missing.odb"
expect_failure missing_routed_database routed "$work/missing.odb" "$work/missing.odb" "$spef" \
  "clock estimate: cannot read $work/missing.odb"
expect_failure missing_spef routed "$work/missing.odb" "$odb" "$work/missing.spef" \
  "clock estimate: cannot read $work/missing.spef"
expect_failure bare_clock_net routed "$work/missing.odb" "$odb" "$work/bare.spef" \
  "clock estimate: clock nets without parasitics: 1 of"
if [ "$failed" = 0 ] && ! grep -q -F "clock estimate: no parasitics on clock net $net" "$work/bare_clock_net.log"; then
  echo "selftest: FAIL, the bare net was not named: $net"
  failed=1
fi
exit $failed
