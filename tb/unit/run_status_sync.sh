#!/bin/bash
# Build and run the status crossing unit bench
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_rx/status_sync}
mkdir -p "$build"

echo "building status_sync_tb"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module status_sync_tb \
    -Mdir "$build" "$root/rtl/common/sync_bit.sv" "$root/rtl/lane/status_sync.sv" \
    "$root/tb/unit/status_sync_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

echo "running status_sync_tb"
"$build/Vstatus_sync_tb" +verilator+quiet | tee "$build/run.log"
if [ "$(tail -n 1 "$build/run.log")" = "BENCH PASS" ]; then
  exit 0
fi
tail -n 1 "$build/run.log" | grep -qx "BENCH FAIL" || echo "BENCH FAIL"
exit 1
