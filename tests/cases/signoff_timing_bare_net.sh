#!/bin/bash
# Sign-off parasitics with a net left out
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/signoff_timing_bare_net
odb=${SIGNOFF_TIMING_ODB:-build/witham_bts/final/witham_bts.odb}
run=${SIGNOFF_TIMING_RUN:-build/signoff/full}
slow=slow_1p08V_125C.spef
fast=fast_1p32V_m40C.spef
rm -rf "$work"
mkdir -p "$work/bare/parasitics" "$work/empty"

# Copy the run's parasitics without the net of the port out_ready
echo "selftest: copying $run/parasitics without the net out_ready"
index=$(grep -m 1 -E '^\*[0-9]+ out_ready$' "$run/parasitics/$slow" | cut -d ' ' -f 1)
if [ -z "$index" ]; then
  echo "selftest: FAIL, $run/parasitics/$slow names no net out_ready"
  exit 1
fi
awk -v net="$index" '
  $1 == "*D_NET" && $2 == net { skip = 1 }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }
' "$run/parasitics/$slow" > "$work/bare/parasitics/$slow"
ln -s "$(realpath "$run/parasitics/$fast")" "$work/bare/parasitics/$fast"

# Read each folder's parasitics onto the database
cat > "$work/read.tcl" <<'EOF'
source flow/config.tcl
source flow/session.tcl
read_db $::env(SIGNOFF_TIMING_ODB)
read_corners {slow fast}
source flow/signoff_timing.tcl
read_signoff_parasitics $::env(SIGNOFF_TIMING_RUN)
EOF

failed=0
for case in bare empty; do
  if [ "$case" = bare ]; then
    expected="signoff timing: slow: routed nets without parasitics: 1"
    named="signoff timing: slow: no parasitics on routed net out_ready"
  else
    expected="signoff timing: cannot read $work/empty/parasitics/$slow"
    named="$expected"
  fi
  echo "selftest: reading the parasitics of $work/$case onto $odb"
  SIGNOFF_TIMING_ODB="$odb" SIGNOFF_TIMING_RUN="$work/$case" \
    openroad -no_init -threads 2 -exit "$work/read.tcl" > "$work/$case.log" 2>&1
  status=$?
  if [ "$status" = 0 ]; then
    echo "selftest: FAIL, the parasitics of $case were read without an error"
    failed=1
  elif ! grep -q -F "$expected" "$work/$case.log" || ! grep -q -F "$named" "$work/$case.log"; then
    tail -n 20 "$work/$case.log"
    echo "selftest: FAIL, the read of $case failed without reporting: $expected"
    failed=1
  else
    echo "selftest: pass, the read of $case failed with: $(grep -m 1 -F "$expected" "$work/$case.log")"
  fi
done
exit $failed
