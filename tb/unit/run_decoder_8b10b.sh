#!/bin/bash
# Build and run the 8b/10b decoder unit bench
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_rx/decoder_8b10b}
mkdir -p "$build"

echo "building decoder_8b10b_tb"
if ! verilator --binary --timing -j 4 --unroll-count 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module decoder_8b10b_tb -Mdir "$build" \
    "$root/rtl/lane/gf10_pkg.sv" "$root/rtl/lane/line_pkg.sv" "$root/rtl/lane/decoder_8b10b.sv" \
    "$root/tb/unit/decoder_8b10b_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

echo "running decoder_8b10b_tb"
"$build/Vdecoder_8b10b_tb" +verilator+quiet | tee "$build/run.log"
if [ "$(tail -n 1 "$build/run.log")" = "BENCH PASS" ]; then
  exit 0
fi
tail -n 1 "$build/run.log" | grep -qx "BENCH FAIL" || echo "BENCH FAIL"
exit 1
