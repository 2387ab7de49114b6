#!/bin/bash
# Build and run the lane side reset testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${UNIT_BUILD:-$root/build/lane_core}/lane_side_reset"
cells="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"

# Take the RTL of another commit when RTL_COMMIT names one, to run the bench
# against the design before a change
rtl_root="$root/rtl"
if [ -n "${RTL_COMMIT:-}" ]; then
  rtl_root="$build/rtl-$RTL_COMMIT"
  echo "run_lane_side_reset: RTL of commit $RTL_COMMIT in $rtl_root"
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  git -C "$root" archive "$RTL_COMMIT" rtl | tar -x -C "$rtl_root" --strip-components=1
fi
rtl=("$rtl_root/lane/gf10_pkg.sv" "$rtl_root/lane/line_pkg.sv")
for file in "$rtl_root"/lane/*.sv "$rtl_root"/common/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done
models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
        "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v")
runs=("+seed=1" "+seed=2 +on_core" "+rate22 +seed=3" "+rate22 +on_core +seed=4" "+stopped_clock +seed=5")

# Build at -O1 with loops kept rolled, because the line model's field tables
# otherwise unroll into minutes of compilation
echo "run_lane_side_reset: build in $build/obj"
verilator --binary --timing -j 4 --unroll-count 4 --output-split 4000 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_side_reset_tb -Mdir "$build/obj" -o lane_side_reset_tb "${rtl[@]}" "${models[@]}" \
  "$root/model/snt_code_pkg.sv" "$root/tb/snt_stim_pkg.sv" "$root/tb/unit/lane_side_reset_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "BENCH FAIL"; exit 1; }

# run each case; the last line of the script is the verdict
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  echo "run_lane_side_reset: run $run"
  # shellcheck disable=SC2086
  "$build/obj/lane_side_reset_tb" +verilator+quiet $run "$@" > "$build/$name.log" 2>&1 || true
  grep -E "BENCH ERROR" "$build/$name.log" | head -n 6 || true
  grep -E "^lane_side_reset_tb: " "$build/$name.log" | grep -v "trials done" || true
  if ! tail -n 1 "$build/$name.log" | grep -qx "BENCH PASS"; then
    echo "run_lane_side_reset: $run failed, see $build/$name.log"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
