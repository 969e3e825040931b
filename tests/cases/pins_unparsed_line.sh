#!/bin/bash
# Pin check on a table and an abstract with lines it does not know
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/pins_unparsed_line
rm -rf "$work"
mkdir -p "$work"
if [ -z "${PINS_ODB:-}" ] && [ -z "${PINS_LEF:-}" ]; then
  echo "selftest: FAIL, set PINS_ODB or PINS_LEF to a design that passes the pin check"
  exit 1
fi
if [ -n "${PINS_ODB:-}" ]; then
  design=(CHECK_PINS_ODB="$PINS_ODB")
else
  design=(CHECK_PINS_LEF="$PINS_LEF")
fi
status=0

# Run the check, which must stop with the expected line
expect_stop() {
  local name=$1 expected=$2
  shift 2
  env "$@" openroad -no_init -threads 1 -exit scripts/check_pins.tcl > "$work/$name.log" 2>&1
  local result=$?
  if [ "$result" = 0 ]; then
    echo "selftest: FAIL, the pin check passed on the $name copy"
    return 1
  fi
  if ! grep -q "^pins check: $expected" "$work/$name.log" \
      || ! grep -q "^pins check: FAIL, the check could not run" "$work/$name.log"; then
    tail -n 20 "$work/$name.log"
    echo "selftest: FAIL, the check failed on the $name copy without: $expected"
    return 1
  fi
  echo "selftest: pass, the check failed with: $(grep -m 1 "^pins check: $expected" "$work/$name.log")"
}

# Add a row of an unknown kind to a copy of the table
echo "selftest: writing $work/pins.tsv with a row of an unknown kind"
cp flow/pins.tsv "$work/pins.tsv"
printf 'keepout\t0\t0\t1000\t1000\n' >> "$work/pins.tsv"
expect_stop table "cannot parse $work/pins.tsv line" CHECK_PINS_TABLE="$work/pins.tsv" "${design[@]}" || status=1

# Cut the coordinates of one pin row short
echo "selftest: writing $work/short.tsv with a pin row of eight fields"
awk -F '\t' -v OFS='\t' '$1 == "pin" && $2 == "in_valid" { NF = 8 } { print }' flow/pins.tsv > "$work/short.tsv"
expect_stop short "cannot parse $work/short.tsv line" CHECK_PINS_TABLE="$work/short.tsv" "${design[@]}" || status=1

if [ -n "${PINS_LEF:-}" ]; then
  # Add a statement that the check does not know inside a pin
  echo "selftest: writing $work/property.lef with a PROPERTY line in PIN in_valid"
  awk '{ print } $1 == "PIN" && $2 == "in_valid" { print "    PROPERTY side \"west\" ;" }' "$PINS_LEF" > "$work/property.lef"
  expect_stop property "cannot parse $work/property.lef line" CHECK_PINS_LEF="$work/property.lef" || status=1

  # Drop the end of the abstract
  echo "selftest: writing $work/truncated.lef without its last 20 lines"
  head -n -20 "$PINS_LEF" > "$work/truncated.lef"
  expect_stop truncated "$work/truncated.lef is incomplete" CHECK_PINS_LEF="$work/truncated.lef" || status=1
fi
exit $status
