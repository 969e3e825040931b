#!/bin/bash
# Collision assertion on a decoder without its wait
set -euo pipefail

out=${COLLISION_DIR:-build/link_collision}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rm -rf "$out"
mkdir -p "$out/rtl"

# Copy the RTL and let a header read meet the old tail's write
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $files; do
  cp "$file" "$out/rtl/"
done
sed -i 's/^  assign head_blocked = .*;$/  assign head_blocked = 1'"'"'b0;/' "$out/rtl/packet_decoder.sv"
if ! grep -q "^  assign head_blocked = 1'b0;$" "$out/rtl/packet_decoder.sv"; then
  echo "link-collision: cannot remove the wait from the copy of packet_decoder.sv" >&2
  exit 1
fi

# Build the bench on the copy
echo "link-collision: building in $out"
copies=$(for file in $files; do echo "$out/rtl/$(basename "$file")"; done)
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module witham_bts_tb --Mdir "$out/obj" -o simv \
  $copies \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tb/bts_model.sv tb/witham_bts_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# Expect the assertion in the wrapper to stop the list run
"$out/obj/simv" +test=lists +seed=6 +period_ns=8.51 > "$out/run.log" 2>&1 || true
if grep -q "sram_tp_512x32.sv.*Assertion failed" "$out/run.log"; then
  echo "link-collision: the assertion caught the collision, as expected"
  exit 0
fi
echo "link-collision: the assertion did not fire" >&2
tail -5 "$out/run.log" >&2
exit 1
