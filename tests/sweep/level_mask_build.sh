#!/bin/bash
# Level mask fault build
set -uo pipefail

design=${LEVEL_MASK_DESIGN:-design.json}
out=${LEVEL_MASK_SWEEP_DIR:-build/level_mask_sweep}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if [ ! -f "$design" ]; then
  echo "level-mask-build: FAIL, no $design"
  exit 1
fi
mkdir -p "$out"

# Let one build at a time use the folder
exec 9> "$out/build.lock"
flock 9

# Reuse the binary while the RTL, the bench, this script and the tool are unchanged
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
benches=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") || exit 1
models="tb/sram_sp_512x64_model.sv tb/sram_tp_512x32_model.sv"
stamp=$( { cat $files $benches $models "$0"; basename -a $files $benches $models; verilator --version; } | sha256sum | cut -d' ' -f1)
if [ -x "$out/obj/simv" ] && [ "$(cat "$out/build.sum" 2>/dev/null)" = "$stamp" ]; then
  echo "level-mask-build: reusing $out/obj/simv"
  exit 0
fi

# Copy the RTL, the bench and the memory models, so that faults go into copies
rm -rf "$out/rtl" "$out/tb" "$out/obj" "$out/build.sum"
mkdir -p "$out/rtl" "$out/tb"
for file in $files; do
  cp "$file" "$out/rtl/" || exit 1
done
for file in $benches $models; do
  cp "$file" "$out/tb/" || exit 1
done

# Put a stuck-at fault behind plusargs on either operand of the mask
if ! python3 - "$out/rtl/packet_decoder.sv" <<'PYTHON'
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
old = "  assign level_mask = level_occupied & ~(detach_mask & {16{step_walk}});\n"
new = """\
  logic [15:0] occupied_low;
  logic [15:0] occupied_high;
  logic [15:0] detach_low;
  logic [15:0] detach_high;
  logic [15:0] occupied_seen;
  logic [15:0] detach_seen;

  initial begin
    string signal;
    int bit_number;
    int value;
    occupied_low = '0;
    occupied_high = '0;
    detach_low = '0;
    detach_high = '0;
    if ($value$plusargs("stuck_at_signal=%s", signal)) begin
      if (!$value$plusargs("stuck_at_bit=%d", bit_number) || !$value$plusargs("stuck_at_value=%d", value)
          || bit_number < 0 || bit_number > 15 || value < 0 || value > 1
          || !(signal == "occupied" || signal == "detach"))
        $fatal(1, "stuck-at: bad plusargs, give +stuck_at_signal=occupied|detach +stuck_at_bit=0..15 +stuck_at_value=0|1");
      if (signal == "occupied" && value == 0)
        occupied_low[bit_number] = 1'b1;
      if (signal == "occupied" && value == 1)
        occupied_high[bit_number] = 1'b1;
      if (signal == "detach" && value == 0)
        detach_low[bit_number] = 1'b1;
      if (signal == "detach" && value == 1)
        detach_high[bit_number] = 1'b1;
      $display("stuck-at: %s[%0d] stuck at %0d in the level mask", signal, bit_number, value);
    end
  end

  assign occupied_seen = (level_occupied & ~occupied_low) | occupied_high;
  assign detach_seen = (detach_mask & ~detach_low) | detach_high;
  assign level_mask = occupied_seen & ~(detach_seen & {16{step_walk}});
"""
if text.count(old) != 1:
    sys.exit("level-mask-build: cannot find the mask in packet_decoder.sv")
path.write_text(text.replace(old, new))
PYTHON
then
  exit 1
fi

# Let a plusarg keep one mask case, or a ready condition, out of the counts
if ! python3 - "$out/tb/witham_bts_tb.sv" <<'PYTHON'
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
edits = [
    ("  bit word_held;\n",
     "  bit word_held;\n"
     "  string suppressed_case;\n"
     "\n"
     "  initial\n"
     "    if (!$value$plusargs(\"suppress_mask_case=%s\", suppressed_case))\n"
     "      suppressed_case = \"\";\n"),
    ("          if (cases[number])\n            mask_cases[number]++;\n",
     "          if (cases[number] && case_name(number) != suppressed_case)\n            mask_cases[number]++;\n"),
    ("        if (seen_out_data[79:64] != 0 && ready_mode == READY_RANDOM)\n",
     "        if (seen_out_data[79:64] != 0 && ready_mode == READY_RANDOM && suppressed_case != \"random_ready\")\n"),
    ("        if (seen_out_data[79:64] != 0 && word_held)\n",
     "        if (seen_out_data[79:64] != 0 && word_held && suppressed_case != \"held_by_ready_low\")\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit("level-mask-build: cannot find the case count to change in witham_bts_tb.sv")
    text = text.replace(old, new)
path.write_text(text)
PYTHON
then
  exit 1
fi

# Build the bench on the copies with the project's memory models
echo "level-mask-build: building in $out"
copies=$(for file in $files; do echo "$out/rtl/$(basename "$file")"; done)
model_copies=$(for file in $models; do echo "$out/tb/$(basename "$file")"; done)
bench_copies=$(for file in $benches; do echo "$out/tb/$(basename "$file")"; done)
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module witham_bts_tb --Mdir "$out/obj" -o simv \
  $copies $model_copies \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $bench_copies > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "level-mask-build: FAIL, the bench does not build"
  exit 1
fi
echo "$stamp" > "$out/build.sum"
echo "level-mask-build: built $out/obj/simv in $((SECONDS - start)) s"
