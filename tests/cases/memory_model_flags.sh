#!/bin/bash
# Memory model flags on a held read enable and on a decoder without its wait
set -uo pipefail

out=${MEMORY_MODEL_DIR:-build/memory_model_flags}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rm -rf "$out"
mkdir -p "$out/rtl"

# Copy the RTL with both faults behind plusargs and without the wrapper's
# assertion, as the mutants check simulates it
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for file in $files; do
  cp "$file" "$out/rtl/"
done
if ! python3 - "$out/rtl" <<'PYTHON'
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
edits = [
    ("sram_sp_512x64.sv",
     "  assign macro_read = read_enable & ~test_mode;\n",
     "  logic held_read;\n"
     "  initial held_read = $test$plusargs(\"hold_read_enable\");\n"
     "  assign macro_read = (read_enable | held_read) & ~test_mode;\n"),
    ("packet_decoder.sv",
     "  assign head_blocked = tail_write_pending & (head_index == decision_tail);\n",
     "  logic no_wait;\n"
     "  initial no_wait = $test$plusargs(\"no_tail_wait\");\n"
     "  assign head_blocked = tail_write_pending & (head_index == decision_tail) & ~no_wait;\n"),
    ("sram_tp_512x32.sv",
     "    assert (!(read_port_enable && write_port_enable && read_address == write_address));\n",
     ""),
]
for name, old, new in edits:
    path = folder / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"memory-model: cannot find the line to change in {name}")
    path.write_text(text.replace(old, new))
PYTHON
then
  exit 1
fi

# Build the bench on the copy with the project's memory models
echo "memory-model: building in $out"
copies=$(for file in $files; do echo "$out/rtl/$(basename "$file")"; done)
if ! verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module witham_bts_tb --Mdir "$out/obj" -o simv \
  $copies tb/sram_sp_512x64_model.sv tb/sram_tp_512x32_model.sv \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tb/bts_model.sv tb/witham_bts_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "memory-model: FAIL, the bench does not build"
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
      echo "memory-model: $label passes, as expected"
    else
      tail -n 5 "$out/$label.log"
      echo "memory-model: FAIL, $label did not pass"
      status=1
    fi
  elif [ "$passed" = 0 ] && grep -q "$expected" "$out/$label.log"; then
    echo "memory-model: $label failed with: $(grep -m 1 "$expected" "$out/$label.log")"
  else
    tail -n 5 "$out/$label.log"
    echo "memory-model: FAIL, $label did not fail with: $expected"
    status=1
  fi
}
run no_fault "" +test=lists +seed=6
run held_read_enable "write-through at address" +test=workload +hold_read_enable
run no_tail_wait "port A reads and port B writes address" +test=lists +seed=6 +no_tail_wait
exit $status
