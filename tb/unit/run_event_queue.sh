#!/bin/bash
# Build and run the event queue testbench, at queue depths 4, 8 and 16
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane_core/event_queue"
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell"
rtl=("$root/rtl/common/clock_gate.sv" "$root/rtl/lane/event_queue.sv")
mkdir -p "$build"

# Lint the queue with the kit's cell models waived, which also carry a timescale
# that the RTL has not. Each entry is written under a clock gate of its own, which
# the multiple-driver warning takes for one array.
echo "run_event_queue: lint"
printf '`verilator_config\nlint_off -file "%s/*"\n' "$cells" > "$build/cells.vlt"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module event_queue "$build/cells.vlt" \
  "${rtl[@]}" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

echo "run_event_queue: build in $build/obj"
verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module event_queue_tb \
  -Mdir "$build/obj" -o event_queue_tb "${rtl[@]}" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tb/unit/event_queue_tb.sv" \
  > "$build/build.log" 2>&1

echo "run_event_queue: run"
"$build/obj/event_queue_tb" +verilator+quiet "$@" > "$build/event_queue_tb.log" 2>&1 || true
grep -E "BENCH ERROR|^event_queue_tb: " "$build/event_queue_tb.log" || true
tail -n 1 "$build/event_queue_tb.log"
tail -n 1 "$build/event_queue_tb.log" | grep -qx "BENCH PASS"
