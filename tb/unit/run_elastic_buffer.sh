#!/bin/bash
# Build and run the elastic buffer testbench, which also covers tx_out
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${UNIT_BUILD:-$root/build/lane_core}/elastic_buffer"
rtl=("$root/rtl/common/sync_bit.sv" "$root/rtl/lane/elastic_buffer.sv" "$root/rtl/lane/tx_out.sv")
runs=("+test=drift12 +seed=1" "+test=drift12 +ppm=-100 +seed=2" "+test=drift12 +ppm=2500 +ssc=0 +seed=3"
      "+test=drift12 +ppm=-2500 +ssc=0 +seed=4" "+test=drift22 +seed=5" "+test=drift22 +ppm=-100 +seed=6"
      "+test=drift22 +ppm=2500 +ssc=0 +seed=7" "+test=drift22 +ppm=-2500 +ssc=0 +seed=8"
      "+test=resets +seed=9" "+test=switch +seed=10" "+test=range +ppm=2500 +seed=11"
      "+test=range +ppm=-2500 +seed=12" "+test=jump +seed=13")
mkdir -p "$build"

# lint the units alone
echo "run_elastic_buffer: lint"
for top in elastic_buffer tx_out; do
  verilator --lint-only -Wall -Wno-DECLFILENAME --top-module "$top" "${rtl[@]}"
done

echo "run_elastic_buffer: build in $build/obj"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module elastic_buffer_tb \
  -Mdir "$build/obj" -o elastic_buffer_tb "${rtl[@]}" "$root/tb/unit/elastic_buffer_tb.sv" \
  > "$build/build.log" 2>&1

# run each case; the last line of the script is the verdict
status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  echo "run_elastic_buffer: run $run"
  # shellcheck disable=SC2086
  "$build/obj/elastic_buffer_tb" +verilator+quiet $run "$@" > "$build/$name.log" 2>&1 || true
  grep -E "BENCH ERROR|FIGURE|words out|reported" "$build/$name.log" | head -n 12 || true
  if ! tail -n 1 "$build/$name.log" | grep -qx "BENCH PASS"; then
    echo "run_elastic_buffer: $run failed, see $build/$name.log"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
