#!/bin/bash
# Bench run with two lanes
set -euo pipefail

out=${LANES2_DIR:-build/bench_lanes2}
design=${LANES2_DESIGN:-design.json}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rm -rf "$out"
mkdir -p "$out/rtl"

# Copy the RTL with the other lane count as its default
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for file in $files; do
  cp "$file" "$out/rtl/"
done
sed -i 's/^\(  parameter int LANES = \)3$/\12/' "$out/rtl/witham_bts.sv"
if ! grep -q '^  parameter int LANES = 2$' "$out/rtl/witham_bts.sv"; then
  echo "bench-lanes2: cannot set LANES to 2 in the copy of witham_bts.sv" >&2
  exit 1
fi

# Build the bench as the sign-off command does, with the generated C++
# compiled unoptimized: that leaves the simulation unchanged and builds in
# under 2 minutes where the default took about 6
echo "bench-lanes2: building $design in $out"
copies=$(for file in $files; do echo "$out/rtl/$(basename "$file")"; done)
benches=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module witham_bts_tb --Mdir "$out/obj" -o simv \
  $copies \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $benches > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# Run every run of the bench; a run passes only when its last line is BENCH
# PASS. A failing run's first BENCH FAIL line is shown with its last line.
failed=0
runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ -n "$runs" ] || { echo "bench-lanes2: no runs in $design" >&2; exit 1; }
while read -r run; do
  [ -n "$run" ] || continue
  last=$("$out/obj/simv" $run +period_ns=8.51 2>&1 | tee "$out/run.log" | grep -v '^- ' | tail -n 1 || true)
  figures=$(grep '^FIGURE' "$out/run.log" | tr '\n' ' ' || true)
  if [ "$last" = "BENCH PASS" ]; then
    echo "bench-lanes2: $run: $last $figures"
  else
    reason=$(grep -m 1 '^BENCH FAIL' "$out/run.log" || echo "no BENCH FAIL line")
    echo "bench-lanes2: $run: FAIL: $reason; last line: $last"
    failed=1
  fi
done <<< "$runs"
exit $failed
