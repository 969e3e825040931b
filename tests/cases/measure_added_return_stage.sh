#!/bin/bash
# Routed measurement on a database with a third return bus stage
set -uo pipefail

work=${SELFTEST_DIR:-build/selftest}/measure_added_return_stage
source_odb=${MEASURE_ODB:-build/witham_bts/final/witham_bts.odb}
source_spef=${MEASURE_SPEF:-${source_odb%.odb}.spef}
expected='^return bus register stages +2 stages on 192 bits, 3 stages on 1 bit +exactly 2 +FAIL$'
rm -rf "$work"
mkdir -p "$work"

# Copy the routed database with a flop added between the two rbus_out_valid stages
echo "selftest: writing $work/witham_bts.odb from $source_odb with a third rbus_out_valid stage"
cat > "$work/add_stage.tcl" <<TCL
read_db $source_odb
set block [ord::get_db_block]

# Find the west stage behind rbus_out_valid, through any buffers
set net [[\$block findBTerm rbus_out_valid] getNet]
set stage NULL
while {\$stage eq "NULL"} {
  set driver NULL
  foreach iterm [\$net getITerms] {
    if {[\$iterm isOutputSignal]} {
      set driver \$iterm
    }
  }
  if {\$driver eq "NULL"} {
    error "no driver on [\$net getName]"
  }
  set inst [\$driver getInst]
  if {[[\$inst getMaster] isSequential]} {
    set stage \$inst
    continue
  }
  foreach iterm [\$inst getITerms] {
    if {[\$iterm isInputSignal]} {
      set net [\$iterm getNet]
    }
  }
}
puts "west stage: [\$stage getName] ([[\$stage getMaster] getName])"

# Add a copy of it in front of its D pin, on the same clock, reset and scan nets
set added [odb::dbInst_create \$block [\$stage getMaster] added_return_stage]
set between [odb::dbNet_create \$block added_return_stage_q]
foreach iterm [\$stage getITerms] {
  set pin [[\$iterm getMTerm] getName]
  if {![\$iterm isInputSignal] || [\$iterm getNet] eq "NULL"} continue
  [\$added findITerm \$pin] connect [\$iterm getNet]
}
[\$added findITerm Q] connect \$between
set data [\$stage findITerm D]
\$data disconnect
\$data connect \$between
\$added setLocation [[\$stage getBBox] xMin] [[\$stage getBBox] yMin]
\$added setPlacementStatus PLACED
write_db $work/witham_bts.odb
TCL
if ! openroad -no_init -threads 1 -exit "$work/add_stage.tcl" > "$work/add_stage.log" 2>&1; then
  tail -n 20 "$work/add_stage.log"
  echo "selftest: FAIL, cannot write the database with the added stage"
  exit 1
fi
grep "^west stage" "$work/add_stage.log"

# Run the measurement, which must fail on the return bus stages
echo "selftest: running the routed measurement on the copy"
MEASURE_ODB="$work/witham_bts.odb" MEASURE_SPEF="$source_spef" MEASURE_REPORT="$work/routed_measurements.txt" \
  openroad -no_init -threads 2 -exit scripts/measure_routed.tcl > "$work/measure.log" 2>&1
status=$?
if [ "$status" = 0 ]; then
  echo "selftest: FAIL, the routed measurement passed on the copy"
  exit 1
fi
if [ ! -r "$work/routed_measurements.txt" ] || ! grep -E -q "$expected" "$work/routed_measurements.txt"; then
  tail -n 20 "$work/measure.log"
  echo "selftest: FAIL, the measurement failed without the row: $expected"
  exit 1
fi
echo "selftest: pass, the measurement failed with: $(grep -E "$expected" "$work/routed_measurements.txt" | tr -s ' ')"
