#!/bin/bash
# Build and run the block lock loss testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD_DIR:-$root/build/lane_core/lock_loss}"
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell"

# RX_FRONT can name another rx_front.sv, for example one taken from an older commit
# with git show, to run the same test against it.
rx_front="${RX_FRONT:-$root/rtl/lane/rx_front.sv}"
rtl=("$root/rtl/lane/gf10_pkg.sv" "$root/rtl/lane/line_pkg.sv")
for file in "$root"/rtl/lane/*.sv "$root"/rtl/common/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    */rx_front.sv) rtl+=("$rx_front") ;;
    *) rtl+=("$file") ;;
  esac
done
models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
        "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
mkdir -p "$build"

echo "run_lock_loss: rx_front from $rx_front"
echo "run_lock_loss: build in $build/obj"
if ! verilator --binary --timing -j 4 --unroll-count 4 --output-split 4000 -CFLAGS -O1 \
    -Wno-fatal -Wno-lint -Wno-style --top-module lock_loss_tb -Mdir "$build/obj" -o lock_loss_tb \
    "$root/model/snt_code_pkg.sv" "${rtl[@]}" "${models[@]}" "$root/tb/unit/lock_loss_tb.sv" \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "BENCH FAIL"
  exit 1
fi

echo "run_lock_loss: run"
"$build/obj/lock_loss_tb" +verilator+quiet "$@" 2>&1 | tee "$build/lock_loss_tb.log"
tail -n 1 "$build/lock_loss_tb.log" | grep -qx "BENCH PASS"
