#!/bin/bash
# Build and run the OOB detector testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_core/oob_detect}
design=${OOB_DETECT_RTL:-$root/rtl/lane/oob_detect.sv}
mkdir -p "$build"

echo "run_oob_detect: lint $design"
verilator --lint-only -Wall -Wno-DECLFILENAME "$design"

echo "run_oob_detect: build in $build/obj"
verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module oob_detect_tb \
  -Mdir "$build/obj" -o oob_detect_tb "$design" "$root/tb/unit/oob_detect_tb.sv" \
  > "$build/build.log" 2>&1

echo "run_oob_detect: run"
"$build/obj/oob_detect_tb" +verilator+quiet "$@" > "$build/oob_detect_tb.log" 2>&1 || true
grep -E "BENCH ERROR|^oob_detect_tb: [0-9]+ errors" "$build/oob_detect_tb.log" || true
grep -c "passed" "$build/oob_detect_tb.log" | sed 's/^/run_oob_detect: cases passed: /'
tail -n 1 "$build/oob_detect_tb.log"
tail -n 1 "$build/oob_detect_tb.log" | grep -qx "BENCH PASS"
