#!/bin/bash
# Level mask checks on a copy with a wrong mask
set -uo pipefail

design=${LEVEL_MASK_DESIGN:-design.json}
out=${LEVEL_MASK_DIR:-build/level_mask_detached}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
if [ ! -f "$design" ]; then
  echo "level-mask: FAIL, no $design"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/rtl" "$out/tb"

# Copy the RTL with its faults behind plusargs: the detached levels left in
# the mask, the detached levels masked in every reply, and bit 58 set. Copy
# the bench and the memory models beside it.
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
benches=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") || exit 1
models="tb/sram_sp_512x64_model.sv tb/sram_tp_512x32_model.sv"
for file in $files; do
  cp "$file" "$out/rtl/" || exit 1
done
for file in $benches $models; do
  cp "$file" "$out/tb/" || exit 1
done
if ! python3 - "$out/rtl/packet_decoder.sv" <<'PYTHON'
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
text = path.read_text()
edits = [
    ("  assign level_mask = level_occupied & ~(detach_mask & {16{step_walk}});\n",
     "  logic unmasked_detached;\n"
     "  logic masked_always;\n"
     "  logic reply_bit_58;\n"
     "  initial unmasked_detached = $test$plusargs(\"unmasked_detached\");\n"
     "  initial masked_always = $test$plusargs(\"masked_always\");\n"
     "  initial reply_bit_58 = $test$plusargs(\"reply_bit_58\");\n"
     "  assign level_mask = level_occupied & ~(detach_mask & {16{(step_walk | masked_always) & ~unmasked_detached}});\n"),
    ("    level_mask,\n    6'd0,\n",
     "    level_mask,\n    {5'd0, reply_bit_58},\n"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit("level-mask: cannot find the line to change in packet_decoder.sv")
    text = text.replace(old, new)
path.write_text(text)
PYTHON
then
  exit 1
fi

# Build the bench on the copy with the project's memory models
echo "level-mask: building in $out"
copies=$(for file in $files; do echo "$out/rtl/$(basename "$file")"; done)
model_copies=$(for file in $models; do echo "$out/tb/$(basename "$file")"; done)
bench_copies=$(for file in $benches; do echo "$out/tb/$(basename "$file")"; done)
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module witham_bts_tb --Mdir "$out/obj" -o simv \
  $copies $model_copies \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $bench_copies > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "level-mask: FAIL, the bench does not build"
  exit 1
fi

# Run the bench once with no fault, and once with each fault
status=0
run() {
  local label=$1 expected=$2
  shift 2
  "$out/obj/simv" "$@" +period_ns=8.51 +verilator+rand+reset+1 > "$out/$label.log" 2>&1
  local passed=0
  if tail -n 8 "$out/$label.log" | grep -q '^BENCH PASS' && ! grep -q -E '%Error|BENCH FAIL' "$out/$label.log"; then
    passed=1
  fi
  if [ -z "$expected" ]; then
    if [ "$passed" = 1 ]; then
      echo "level-mask: $label passes, as expected"
    else
      tail -n 5 "$out/$label.log"
      echo "level-mask: FAIL, $label did not pass"
      status=1
    fi
  elif [ "$passed" = 0 ] && grep -q "^BENCH FAIL: .*$expected" "$out/$label.log"; then
    echo "level-mask: $label failed with: $(grep -m 1 '^BENCH FAIL' "$out/$label.log")"
  else
    tail -n 5 "$out/$label.log"
    echo "level-mask: FAIL, $label did not fail with: $expected"
    status=1
  fi
}
run no_fault "" +test=hazards +seed=7
run unmasked_detached "reply has level mask" +test=workload +unmasked_detached
run masked_always "reply has level mask" +test=hazards +seed=7 +masked_always
run reply_bit_58 "reply has bits 63:58" +test=workload +reply_bit_58
exit $status
