#!/bin/bash
# Four-state reset check
set -euo pipefail

work=${FOUR_STATE_DIR:-build/four_state}
bench=tests/cases/four_state_tb.v
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
timeout=${FOUR_STATE_TIMEOUT:-1800}

fail() {
  echo "four-state: FAIL, $*"
  exit 1
}

# Pick the design: the RTL, or a netlist with its scan chain length
if [ "${RTL:-0}" = 1 ]; then
  rtl_root=${RTL_ROOT:-.}
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the RTL list in design.json"
  sources=""
  for file in $design; do
    sources="$sources $rtl_root/$file"
  done
  shift_cycles=1
  echo "four-state: RTL from $rtl_root"
else
  netlist=${NETLIST:-build/witham_bts/synth/witham_bts.v}
  [ -r "$netlist" ] || fail "cannot read $netlist"
  sources=$netlist
  scan_flops=$(grep -c -E '^[[:space:]]*sg13g2_sdf' "$netlist" || true)
  shift_cycles=$(( (scan_flops + 7) / 8 + 1 ))
  echo "four-state: netlist $netlist, $scan_flops scan flops"
fi
for file in $sources $bench $cell_models/sg13g2_stdcell.v $cell_models/sg13g2_udp.v; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"

# Copy the cell models without timing checks, and give each flop's outputs
# 0.1 ns. With zero delay, a flop behind the clock gates or a clock tree
# samples its neighbour's new value in the same time step, and bits are lost.
awk '
  /^module /{ flop = ($2 ~ /^sg13g2_s?df/) }
  /^[ \t]*specify/{ skip = 1 }
  skip { if ($0 ~ /endspecify/) skip = 0; next }
  { gsub(/delayed_/, "") }
  flop && /buf \(Q/ { sub(/buf \(Q/, "buf #0.1 (Q"); delayed++ }
  { print }
  END { print delayed > "/dev/stderr" }
' "$cell_models/sg13g2_stdcell.v" > "$work/cells.v" 2> "$work/cells.count"
delayed=$(cat "$work/cells.count")
[ "$delayed" -ge 9 ] || fail "only ${delayed:-no} flop outputs found in the cell models"
echo "four-state: cell models copied with $delayed delayed flop outputs"

# Delay the memories' read data alike, because the capture flops sit behind clock gates
sram_cores="RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for core in $sram_cores; do
  { echo '`timescale 1ns/10ps'; sed -E 's/^assign ([AB]_DOUT)=/assign #0.1 \1 =/' "$sram_models/$core"; } > "$work/$core"
done
delayed=$(cd "$work" && cat $sram_cores | grep -c 'assign #0.1' || true)
[ "$delayed" = 3 ] || fail "found $delayed of 3 read data outputs in the memory models"

# Compile
echo "four-state: compiling into $work"
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
  "$bench" $sources "$work/cells.v" "$cell_models/sg13g2_udp.v" \
  "$sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$work/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$work/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compilation failed, see $work/compile.log"; }

# Simulate
echo "four-state: simulating, $shift_cycles shift cycles"
status=0
timeout "$timeout" vvp -n "$work/four_state.vvp" +shift_cycles=$shift_cycles 2>&1 | tee "$work/four_state.log" || status=$?
[ "$status" = 0 ] || fail "the simulation stopped with status $status"
grep -q '^four-state: FAIL' "$work/four_state.log" && fail "unknown control outputs, see $work/four_state.log"
grep -q '^four-state: PASS' "$work/four_state.log" || fail "no result line in $work/four_state.log"
echo "four-state: pass"
