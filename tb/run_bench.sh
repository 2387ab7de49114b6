#!/usr/bin/env bash
# Build the quad testbench with Verilator and run every run
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="${BENCH_BUILD:-$root/build/bench}"
runs=(
  "+test=workload22"
  "+test=workload12"
  "+test=nodelete"
  "+test=ratestep"
  "+test=cdr"
  "+test=oob"
  "+test=train"
  "+test=fec"
  "+test=resets"
  "+test=regs"
  "+test=cfgreset"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$build"
cd "$root"

# Correct the SRAM model: a write replaces the word
sram_model="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v"
if [ ! -f "$sram_model" ]; then
  echo "missing SRAM model $sram_model" >&2
  exit 1
fi
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$sram_model" > "$build/fakeram_256x64.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x64.v"; then
  echo "could not correct the SRAM model" >&2
  exit 1
fi

# Kit cells that the RTL instantiates
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
cell_models=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
             "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

# List the sources, packages first
mapfile -t rtl_packages < <(find rtl -name '*_pkg.sv' | sort)
mapfile -t rtl_modules < <(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
sources=(model/snt_code_pkg.sv model/snt_model_pkg.sv tb/snt_stim_pkg.sv "${rtl_packages[@]}" "${rtl_modules[@]}"
         "$build/fakeram_256x64.v" tb/snt_quad_tb.sv)
libraries=()
for model in "${cell_models[@]}"; do
  libraries+=(-v "$model")
done

# Compile at -O1, as the sign-off bench does; the default optimization took over ten minutes
echo "building the testbench in $build"
verilator --binary --timing -j 4 --top-module snt_quad_tb --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-ZERODLY \
  -Mdir "$build/obj" -o snt_quad_tb "${libraries[@]}" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
}

status=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_,=.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/snt_quad_tb" $run +period_ns=0.888889 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  # The simulator's own report follows the bench's verdict
  last=$(sed -e '/^- .*Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' "$log" | tail -n 1)
  printf '%-28s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    grep -m 1 "BENCH FAIL" "$log" | sed 's/^/    first: /' || true
    status=1
  fi
done
exit $status
