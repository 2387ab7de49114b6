#!/bin/bash
# Build and run the coefficient mirror testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane_core/coef_mirror"
mkdir -p "$build"

echo "run_coef_mirror: lint"
verilator --lint-only -Wall -Wno-DECLFILENAME "$root/rtl/lane/coef_mirror.sv"

echo "run_coef_mirror: build in $build/obj"
verilator --binary --timing -j 4 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module coef_mirror_tb \
  -Mdir "$build/obj" -o coef_mirror_tb "$root/rtl/lane/coef_mirror.sv" "$root/tb/unit/coef_mirror_tb.sv" \
  > "$build/build.log" 2>&1

echo "run_coef_mirror: run"
"$build/obj/coef_mirror_tb" +verilator+quiet "$@" > "$build/coef_mirror_tb.log" 2>&1 || true
grep -E "BENCH ERROR|^coef_mirror_tb: " "$build/coef_mirror_tb.log" || true
tail -n 1 "$build/coef_mirror_tb.log"
tail -n 1 "$build/coef_mirror_tb.log" | grep -qx "BENCH PASS"
