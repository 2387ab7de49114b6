#!/bin/bash
# Build and run the speed-negotiation window timer testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane_core/sn_timers"
mkdir -p "$build"

echo "run_sn_timers: lint"
verilator --lint-only -Wall -Wno-DECLFILENAME "$root/rtl/lane/sn_timers.sv"

echo "run_sn_timers: build in $build/obj"
verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module sn_timers_tb \
  -Mdir "$build/obj" -o sn_timers_tb "$root/rtl/lane/sn_timers.sv" "$root/tb/unit/sn_timers_tb.sv" \
  > "$build/build.log" 2>&1

echo "run_sn_timers: run"
"$build/obj/sn_timers_tb" +verilator+quiet "$@" > "$build/sn_timers_tb.log" 2>&1 || true
grep -E "BENCH ERROR|^sn_timers_tb: [0-9]+ errors" "$build/sn_timers_tb.log" || true
grep -c "passed" "$build/sn_timers_tb.log" | sed 's/^/run_sn_timers: cases passed: /'
tail -n 1 "$build/sn_timers_tb.log"
tail -n 1 "$build/sn_timers_tb.log" | grep -qx "BENCH PASS"
