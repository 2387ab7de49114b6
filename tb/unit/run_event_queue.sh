#!/bin/bash
# Build and run the event queue testbench, at queue depths 4, 8 and 16
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane_core/event_queue"
mkdir -p "$build"

echo "run_event_queue: lint"
verilator --lint-only -Wall -Wno-DECLFILENAME "$root/rtl/lane/event_queue.sv"

echo "run_event_queue: build in $build/obj"
verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module event_queue_tb \
  -Mdir "$build/obj" -o event_queue_tb "$root/rtl/lane/event_queue.sv" "$root/tb/unit/event_queue_tb.sv" \
  > "$build/build.log" 2>&1

echo "run_event_queue: run"
"$build/obj/event_queue_tb" +verilator+quiet "$@" > "$build/event_queue_tb.log" 2>&1 || true
grep -E "BENCH ERROR|^event_queue_tb: " "$build/event_queue_tb.log" || true
tail -n 1 "$build/event_queue_tb.log"
tail -n 1 "$build/event_queue_tb.log" | grep -qx "BENCH PASS"
