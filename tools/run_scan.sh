#!/bin/bash
# Scan shift simulation of the lane and quad netlists
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog"
lane_netlist="${LANE_NETLIST:-$root/build/lane/final.v}"
quad_netlist="${QUAD_NETLIST:-$root/build/quad/final.v}"
build="$root/build/netsim/scan/shift"
levels="lane quad"
seed=1
threads=2
broken=0

usage() {
  echo "usage: $0 [--level lane|quad] [--seed N] [--threads N] [--break] [--build DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --level) levels="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    --break) broken=1; shift ;;
    --build) build="$2"; shift 2 ;;
    *) usage ;;
  esac
done

mkdir -p "$build"
status=0

# Copy a netlist for simulation
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so the copy names
# the RVT cell in their place.
prepare() {
  local source="$1" copy="$2"
  if [ ! -s "$source" ]; then
    echo "run_scan: netlist $source is missing"
    return 1
  fi
  sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$source" > "$copy"
}

# Trace the chains of one level, for their lengths and output polarities
trace() {
  local level="$1" top="$2"
  shift 2
  echo "run_scan: tracing the chains of $top"
  if ! tclsh "$root/tests/scan/scan_chains.tcl" --top "$top" --plusargs "$build/$level.plusargs" \
       --members "$build/$level.members" "$@" 2>&1 | tee "$build/$level.chains"; then
    echo "run_scan: the chains of $top could not be traced, see $build/$level.chains"
    return 1
  fi
}

# Break one chain in the copy by tying the SI pin of its middle flop low
break_chain() {
  local level="$1" chain="$2" copy="$3"
  local length flop
  length=$(awk -v chain="$chain" '$1 == chain' "$build/$level.members" | wc -l)
  flop=$(awk -v chain="$chain" -v index_wanted=$((length / 2)) \
    '$1 == chain && $2 == index_wanted { sub(/^[^ ]+ [^ ]+ /, ""); print }' "$build/$level.members")
  if [ -z "$flop" ]; then
    echo "run_scan: chain $chain of the $level has no flop to break"
    return 1
  fi
  echo "run_scan: breaking $level chain $chain: SI of flop $((length / 2)) of $length ($flop) tied low"
  INSTANCE="$flop" perl -0pi -e '
    my $inst = quotemeta($ENV{INSTANCE});
    s/((?<=\s)$inst\s+\((?:(?!\);).)*?\.SI\()[^)]*\)/${1}1\x27b0)/s or die "no SI pin on $ENV{INSTANCE}\n";
  ' "$copy"
}

# Run one level in the simulator and judge its log
# With a broken chain the run must fail on that chain alone.
run_level() {
  local level="$1" chain="$2" log="$build/$1.log"
  shift 2
  echo "run_scan: $level, seed $seed"
  local start=$SECONDS
  if poppy sim -nospecify --threads "$threads" --build-threads "$threads" "$@" +seed="$seed" \
     $(cat "$build/$level.plusargs") 2>&1 | tee "$log" \
     | grep --line-buffered -E "^(lane|quad)_scan_tb: |^(PASS|FAIL)$|error"; then
    :
  fi
  echo "run_scan: $level took $((SECONDS - start)) s"
  local verdict failed
  verdict=$(tail -n 1 "$log")
  failed=$(grep -E "_scan_tb: chain [0-9]+: .*FAILED$" "$log" | sed -E 's/.*chain ([0-9]+):.*/\1/' | tr '\n' ' ' || true)
  if [ "$broken" -eq 0 ]; then
    if [ "$verdict" != "PASS" ]; then
      echo "run_scan: $level failed, see $log"
      status=1
    fi
  elif [ "$verdict" = "FAIL" ] && [ "$failed" = "$chain " ]; then
    echo "run_scan: $level failed on broken chain $chain alone, as expected"
  else
    echo "run_scan: $level with chain $chain broken did not fail on that chain alone (failed chains: ${failed:-none}), see $log"
    status=1
  fi
}

models=("$kit"/stdcell/asap7sc7p5t_*.v "$kit/stdcell/empty.v")

# Break the second of each level's own chains, which is chain 1 in the lane and chain 17 in the quad top
for level in $levels; do
  case "$level" in
    lane)
      if prepare "$lane_netlist" "$build/lane.v" && trace lane snt_lane "$build/lane.v"; then
        if [ "$broken" -eq 0 ] || break_chain lane 1 "$build/lane.v"; then
          run_level lane 1 --top lane_scan_tb "${models[@]}" "$build/lane.v" \
            "$root/tests/scan/scan_shift.sv" "$root/tests/scan/lane_scan_tb.sv"
        else
          status=1
        fi
      else
        status=1
      fi
      ;;
    quad)
      # The quad's copy of the lane stays whole, so a break in the top leaves the lanes' chains good.
      if prepare "$lane_netlist" "$build/quad_lane.v" && prepare "$quad_netlist" "$build/quad.v" \
         && trace quad snt_quad "$build/quad_lane.v" "$build/quad.v"; then
        if [ "$broken" -eq 0 ] || break_chain quad 17 "$build/quad.v"; then
          run_level quad 17 --top quad_scan_tb "${models[@]}" "$kit/fakeram_256x64.v" "$build/quad_lane.v" \
            "$build/quad.v" "$root/tests/scan/scan_shift.sv" "$root/tests/scan/quad_scan_tb.sv"
        else
          status=1
        fi
      else
        status=1
      fi
      ;;
    *) usage ;;
  esac
done

if [ "$broken" -eq 1 ]; then
  if [ "$status" -eq 0 ]; then
    echo "run_scan: every broken chain was caught"
    echo "XFAIL"
  else
    echo "FAIL"
  fi
elif [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
