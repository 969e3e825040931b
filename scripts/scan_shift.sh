#!/bin/bash
# Scan shift simulation
set -uo pipefail

netlist=${NETLIST:-build/witham_bts/final/witham_bts.v}
work=${SCAN_SHIFT_DIR:-build/scan_shift}
seed=${SCAN_SHIFT_SEED:-1}
timeout=${SCAN_SHIFT_TIMEOUT:-600}
bench=tb/scan_shift_tb.sv
cell_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$(date +%s)

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_files="$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in "$netlist" $bench "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" $sram_files; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/scan_shift.vvp" "$work/scan_shift.log"

# Count the scan flops in the netlist
scan_flops=$(grep -c -E '^[[:space:]]*sg13g2_sdf[a-z]+_[0-9]+[[:space:]]' "$netlist")
[ "${scan_flops:-0}" -gt 0 ] || fail "no scan flops in $netlist"
echo "scan shift: netlist $netlist, $scan_flops scan flops"

# Copy the cell models without timing checks, and give each flop's outputs
# 0.1 ns. With zero delay, a flop behind a deeper branch of the clock tree
# samples its neighbour's new value in the same time step, and bits are lost.
awk '
  /^module /{ flop = ($2 ~ /^sg13g2_s?df/) }
  /^[ \t]*specify/{ skip = 1 }
  skip { if ($0 ~ /endspecify/) skip = 0; next }
  { gsub(/delayed_/, "") }
  flop && /buf \(Q/ { sub(/buf \(Q/, "buf #0.1 (Q"); delayed++ }
  { print }
  END { print delayed + 0 > "/dev/stderr" }
' "$cell_models/sg13g2_stdcell.v" > "$work/cells.v" 2> "$work/cells.count" \
  || fail "cannot copy the cell models into $work"
delayed=$(cat "$work/cells.count")
[ "$delayed" -ge 9 ] || fail "only $delayed flop outputs found in the cell models"
echo "scan shift: cell models copied into $work with $delayed delayed flop outputs"

# Compile
echo "scan shift: compiling"
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
  $bench "$netlist" "$work/cells.v" "$cell_models/sg13g2_udp.v" $sram_files \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compilation failed, see $work/compile.log"; }
echo "scan shift: compiled in $(( $(date +%s) - start )) s"

# Simulate
echo "scan shift: simulating, time-out $timeout s"
timeout "$timeout" vvp -n "$work/scan_shift.vvp" +scan_flops="$scan_flops" +seed="$seed" 2>&1 \
  | tee "$work/scan_shift.log"
status=${PIPESTATUS[0]}
[ "$status" != 124 ] || fail "the simulation timed out after $timeout s"
[ "$status" = 0 ] || fail "the simulation stopped with status $status"

# Read the result
results=$(grep -c -E '^scan shift: chain [0-7] (PASS|FAIL),' "$work/scan_shift.log")
[ "$results" = 8 ] || fail "$results of 8 chain results in $work/scan_shift.log"
failures=$(grep -c 'FAIL' "$work/scan_shift.log")
[ "$failures" = 0 ] || fail "$failures failure lines in $work/scan_shift.log"
grep -q '^scan shift: PASS' "$work/scan_shift.log" || fail "no result line in $work/scan_shift.log"
echo "scan shift: pass in $(( $(date +%s) - start )) s"
