#!/bin/bash
# Build and run the receive side unit bench
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane_rx/rx_side}
mkdir -p "$build"

echo "building rx_side_tb"
# Keep loops rolled and build at -O1, because the field multiplies and code tables
# otherwise unroll into minutes of C++ compilation.
if ! verilator --binary --timing -j 4 --unroll-count 4 --output-split 4000 -CFLAGS -O1 \
    -Wno-fatal -Wno-lint -Wno-style --top-module rx_side_tb -Mdir "$build" \
    "$root/rtl/common/sync_bit.sv" "$root/rtl/common/clock_gate.sv" "$root/rtl/lane/rate_gate.sv" \
    "${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$root/rtl/lane/gf10_pkg.sv" "$root/rtl/lane/line_pkg.sv" \
    "$root/rtl/lane/fec_syndrome.sv" "$root/rtl/lane/fec_chien.sv" "$root/rtl/lane/fec_decoder.sv" \
    "$root/rtl/lane/rx_front.sv" "$root/rtl/lane/decoder_8b10b.sv" "$root/rtl/lane/gearbox.sv" \
    "$root/rtl/lane/train_detect.sv" "$root/rtl/lane/fec_counters.sv" "$root/rtl/lane/rx_side.sv" \
    "$root/tb/unit/rx_side_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

echo "running rx_side_tb"
"$build/Vrx_side_tb" +verilator+quiet | tee "$build/run.log"
if [ "$(tail -n 1 "$build/run.log")" = "BENCH PASS" ]; then
  exit 0
fi
tail -n 1 "$build/run.log" | grep -qx "BENCH FAIL" || echo "BENCH FAIL"
exit 1
