#!/bin/bash
# Flow slack comparison seen to fail on a shifted group
set -uo pipefail

run=${COMPARE_SLACK_RUN:-build/signoff/full}
work=${SELFTEST_DIR:-build/selftest}/compare_slack_shifted
rm -rf "$work"
mkdir -p "$work"

# Write sign-off's own endpoint slacks in the flow's form
for pair in "max slow slow_1p08V_125C" "min fast fast_1p32V_m40C"; do
  set -- $pair
  awk -F '\t' -v delay="$1" -v corner="$2" -v bound="$([ "$1" = max ] && echo 2.0 || echo 0.5)" \
    '$1 == "slack" && $2 == delay && $5 <= bound { printf "slack\t%s\t%s\t%s\t%s\t%s\n", delay, corner, $5, $6, $7 }' \
    "$run/timing/func/$3/sta.tsv" >> "$work/same.tsv"
done
if [ ! -s "$work/same.tsv" ]; then
  echo "selftest: FAIL, no slack rows in $run"
  exit 1
fi

# The copy must pass, and with out_ready's paths 20 ps better it must fail
echo "selftest: comparing sign-off's slack with itself"
if ! python3 scripts/compare_signoff_slack.py "$work/same.tsv" "$run" "$work/same.txt" > "$work/same.log"; then
  tail -n 5 "$work/same.log"
  echo "selftest: FAIL, sign-off's own slack did not match itself"
  exit 1
fi
awk -F '\t' 'BEGIN { OFS = "\t" } $6 == "out_ready" { $4 = sprintf("%.6f", $4 + 0.020) } { print }' \
  "$work/same.tsv" > "$work/shifted.tsv"
echo "selftest: comparing with out_ready's paths 20 ps better"
if python3 scripts/compare_signoff_slack.py "$work/shifted.tsv" "$run" "$work/shifted.txt" > "$work/shifted.log"; then
  echo "selftest: FAIL, a 20 ps shift of out_ready's paths passed"
  exit 1
fi
if ! grep -q '^stall_in .*FAIL' "$work/shifted.log"; then
  tail -n 5 "$work/shifted.log"
  echo "selftest: FAIL, the comparison failed without naming the stall_in group"
  exit 1
fi
echo "selftest: pass, $(grep -m 1 '^stall_in' "$work/shifted.log")"
