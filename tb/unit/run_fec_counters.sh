#!/bin/bash
# Build and run the FEC counters unit bench
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_rx/fec_counters}
mkdir -p "$build"

echo "building fec_counters_tb"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module fec_counters_tb \
    -Mdir "$build" "$root/rtl/lane/fec_counters.sv" \
    "$root/tb/unit/fec_counters_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

echo "running fec_counters_tb"
"$build/Vfec_counters_tb" +verilator+quiet | tee "$build/run.log"
if [ "$(tail -n 1 "$build/run.log")" = "BENCH PASS" ]; then
  exit 0
fi
tail -n 1 "$build/run.log" | grep -qx "BENCH FAIL" || echo "BENCH FAIL"
exit 1
