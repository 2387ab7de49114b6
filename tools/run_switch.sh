#!/bin/bash
# Clock switch simulation of the lane and quad netlists
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit="${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog"
lane_netlist="${LANE_NETLIST:-$root/build/lane/synth.v}"
quad_netlist="${QUAD_NETLIST:-$root/build/quad/synth.v}"
sdf_dir="${SDF_DIR:-$root/build/sdf}"
build="$root/build/netsim/switch"
levels="lane quad"
corners="SS FF"
seed=1
fault=""
slow_leg=0

usage() {
  echo "usage: $0 [--level lane|quad] [--corners 'SS FF'|none] [--seed N]"
  echo "       [--fault hold_gate|force_gate|pll12_gate|rate_flag | --slow-leg] [--build DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --level) levels="$2"; shift 2 ;;
    --corners) corners="$2"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --fault) fault="$2"; shift 2 ;;
    --slow-leg) slow_leg=1; shift ;;
    --build) build="$2"; shift 2 ;;
    *) usage ;;
  esac
done

mkdir -p "$build"
status=0

# Tie one input pin of a netlist instance to a constant, in place
tie_pin() {
  local netlist="$1" instance="$2" pin="$3" value="$4"
  INSTANCE="$instance" PIN="$pin" VALUE="$value" perl -0pi -e '
    my ($inst, $pin, $value) = (quotemeta($ENV{INSTANCE}), $ENV{PIN}, $ENV{VALUE});
    s/(\\$inst\s+\((?:(?!\);).)*?\.$pin\()[^)]*\)/${1}$value)/s or die "no pin $ENV{PIN} on $ENV{INSTANCE}\n";
  ' "$netlist"
}

# Copy a netlist for simulation, with a fault planted if one is asked for
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so the copy names
# the RVT cell in their place.
prepare() {
  local level="$1" source="$2" copy="$3"
  shift 3
  if [ ! -s "$source" ]; then
    echo "run_switch: $level netlist $source is missing"
    return 1
  fi
  sed -E 's/(_ASAP7_75t)_(SL|L)\b/\1_R/g' "$source" > "$copy"
  for instance in "$@"; do
    if ! grep -qF "\\$instance " "$copy"; then
      echo "run_switch: $source has no instance $instance"
      return 1
    fi
  done
  case "$fault" in
    "") ;;
    hold_gate)
      [ "$level" = lane ] || return 0
      echo "run_switch: planting a fault: the hold gates' enables tied high"
      tie_pin "$copy" u_rclk_mux_a.u_rclk_hold_gate.u_icg ENA "1'b1" || return 1
      tie_pin "$copy" u_rclk_mux_b.u_rclk_hold_gate.u_icg ENA "1'b1" || return 1
      ;;
    force_gate)
      [ "$level" = lane ] || return 0
      echo "run_switch: planting a fault: the force-low gates' enables tied high"
      tie_pin "$copy" u_rclk_mux_a.u_rclk_force_gate.u_and B "1'b1" || return 1
      tie_pin "$copy" u_rclk_mux_b.u_rclk_force_gate.u_and B "1'b1" || return 1
      ;;
    pll12_gate)
      [ "$level" = quad ] || return 0
      echo "run_switch: planting a fault: the pll12_clk gate's enable tied high"
      tie_pin "$copy" u_clock_root.u_core_mux.u_pll12_gate.u_icg ENA "1'b1" || return 1
      ;;
    rate_flag)
      [ "$level" = quad ] || return 0
      echo "run_switch: planting a fault: rate_22g held at 1"
      tie_pin "$copy" 'u_clock_root.u_rate_sync.sync_stage[0]$_DFF_P_' D "1'b1" || return 1
      ;;
    *) usage ;;
  esac
}

# Copy an SDF for simulation, with the cell types of the netlist copy
# Annotation needs each CELLTYPE to match the instance's module, so LVT and SLVT cells are named as RVT here
# too. Their delays stay those of their own Vt. The lane's timing model gives each core_clk path twice, the
# second time under COND 1'b1. The quad's lane stub is timed at its pins, where a condition has no place, so
# the copy keeps the plain path. The stub drives constants, so these paths time nothing.
prepare_sdf() {
  local level="$1" source="$2" copy="$3"
  if [ ! -s "$source" ]; then
    echo "run_switch: $level SDF $source is missing"
    return 1
  fi
  sed -E 's/(CELLTYPE "[A-Za-z0-9]+_ASAP7_75t)_(SL|L)"/\1_R"/' "$source" \
    | perl -0pe 's/\n\s*\(COND 1\x27b1\n\s*\(IOPATH [^\n]*\)\)//g' > "$copy"
  if grep -q '_ASAP7_75t_S\?L"' "$copy"; then
    echo "run_switch: $copy still names LVT or SLVT cells"
    return 1
  fi
}

# Make one leg of a mux 60 ps slower to rise in the SDF copy
# Its high pulses at the mux output then lose 60 ps, which takes them under 400 ps at either corner.
slow_rise() {
  local copy="$1" instance="$2" pin="$3"
  echo "run_switch: planting a delay: $instance $pin rises 60 ps late"
  INSTANCE="$instance" PIN="$pin" perl -0pi -e '
    my ($inst, $pin) = (quotemeta($ENV{INSTANCE} =~ s/\./\\./gr), quotemeta($ENV{PIN}));
    s{(\(INSTANCE $inst\)\s*\(DELAY.*?\n  \)\n)}{
      my $block = $1;
      $block =~ s/(\(IOPATH $pin \S+ )\(([\d.]+)::([\d.]+)\)/sprintf("%s(%.3f::%.3f)", $1, $2 + 60, $3 + 60)/ge
        or die "no rising delay from $ENV{PIN} on $ENV{INSTANCE}\n";
      $block
    }se or die "no delays for $ENV{INSTANCE}\n";
  ' "$copy"
}

# Check the simulator's annotation report against the SDF and the netlist
# Every cell that has timing (all but tap, filler, decap and tie cells) must match an SDF cell, and every
# entry must be applied. The only empty values allowed are the SDF's own (), which it writes for the rise
# of paths that can only fall, the clock gates' falling clock and the flops' set to QN.
check_annotation() {
  local level="$1" log="$2" sdf="$3" netlist="$4"
  local report timed empty
  report=$(grep -E '^\[sdf\] ' "$log" || true)
  if [ "$(printf '%s' "$report" | grep -c '^\[sdf\]')" -ne 1 ]; then
    echo "run_switch: $level has no annotation report in $log"
    return 1
  fi
  if grep -q 'entries were not applied' "$log"; then
    grep 'entries were not applied' "$log"
    return 1
  fi
  timed=$(awk '$3 ~ /^\(/ && $1 !~ /^(module|TAPCELL|FILLER|DECAP|TIEHI|TIELO)/' "$netlist" | wc -l)
  empty=$(grep -o '()' "$sdf" | wc -l)

  REPORT="$report" TIMED="$timed" EMPTY="$empty" LEVEL="$level" perl -e '
    my $report = $ENV{REPORT};
    my @faults;
    my %want = (
      cells        => qr/cells (\d+)\/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)/,
      iopath       => qr/IOPATH (\d+) \((\d+) applied\)/,
      interconnect => qr/INTERCONNECT\/PORT (\d+) \((\d+) applied, (\d+) unresolved\)/,
      timingcheck  => qr/TIMINGCHECK (\d+) \((\d+) applied\)/,
      empty        => qr/empty selected delval components (\d+)/,
      clamped      => qr/negative delays clamped (\d+)/,
      skipped      => qr/skipped constructs (\d+)/,
      parse        => qr/parse errors (\d+)/,
    );
    my %found;
    for my $key (keys %want) {
      my @values = $report =~ $want{$key} or do { push @faults, "no $key count"; next };
      $found{$key} = \@values;
    }
    if (!@faults) {
      my ($matched, $cells, $missing, $mismatch) = @{$found{cells}};
      push @faults, "$matched of $cells SDF cells matched, $missing not found, $mismatch CELLTYPE mismatches"
        if $matched != $cells || $missing || $mismatch;
      push @faults, "$cells SDF cells for $ENV{TIMED} timed netlist cells and the top" if $cells != $ENV{TIMED} + 1;
      push @faults, "IOPATH $found{iopath}[1] of $found{iopath}[0] applied" if $found{iopath}[0] != $found{iopath}[1];
      my ($wires, $applied, $unresolved) = @{$found{interconnect}};
      push @faults, "INTERCONNECT $applied of $wires applied, $unresolved unresolved" if $wires != $applied || $unresolved;
      push @faults, "TIMINGCHECK $found{timingcheck}[1] of $found{timingcheck}[0] applied"
        if $found{timingcheck}[0] != $found{timingcheck}[1];
      push @faults, "$found{empty}[0] empty values where the SDF has $ENV{EMPTY}" if $found{empty}[0] != $ENV{EMPTY};
      push @faults, "$found{clamped}[0] negative delays clamped" if $found{clamped}[0];
      push @faults, "$found{skipped}[0] constructs skipped" if $found{skipped}[0];
      push @faults, "$found{parse}[0] parse errors" if $found{parse}[0];
    }
    if ($report =~ /coverage: ([^;]*)/ && $1 !~ /\(0 partial, 0 not, 0 path rows at default\)/) {
      push @faults, "coverage: $1";
    }
    if ($report =~ /macro shells: (\d+)\/(\d+) matched/ && $1 != $2) {
      push @faults, "$1 of $2 macro shells matched";
    }
    if (@faults) {
      print "run_switch: $ENV{LEVEL} annotation: $_\n" for @faults;
      exit 1;
    }
    print "run_switch: $ENV{LEVEL} annotation complete: $ENV{TIMED} cells\n";
  '
}

# Run one level at one corner and judge its log
# Path delays stay on and timing checks go off. The checks fire by design on the first stage of every
# synchronizer, which samples at random phase, and with them on the simulator shifts the models' delayed
# nets to fit negative hold limits, so a cell would no longer switch by its path delays alone. Wires to the
# level's output ports act too, so that every INTERCONNECT entry is applied.
# Corner none runs without delays and checks the switches' logic alone, because a synthesized netlist has
# no clock tree: its mux drives the whole clock net and takes longer than a pulse to switch.
# With a slowed leg the run must fail on that output's high pulses alone.
run_level() {
  local level="$1" corner="$2" sdf="$3" netlist="$4" output="$5" log="$build/$1_$2.log"
  shift 5
  local timing=(-nospecify)
  local limit=()
  if [ "$corner" = none ]; then
    echo "run_switch: $level without delays, seed $seed: pulse widths are the testbench's own"
  else
    local extremes=max
    [ "$corner" = FF ] && extremes=min
    echo "run_switch: $level at $corner ($extremes delays), seed $seed"
    timing=(-notimingchecks -sdf_port_wires -sdf "$extremes:${level}_switch_tb.dut=$sdf")
  fi
  [ "$slow_leg" -eq 1 ] && limit=(+error_limit=20)
  local start=$SECONDS
  if poppy sim "${timing[@]}" --threads 4 --build-threads 4 "$@" +seed="$seed" "${limit[@]}" 2>&1 | tee "$log" \
     | grep --line-buffered -E "^(lane|quad)_switch_tb: |^FIGURE |^(PASS|FAIL)$|error"; then
    :
  fi
  echo "run_switch: $level at $corner took $((SECONDS - start)) s"
  local verdict errors wanted
  verdict=$(grep -E '^(PASS|FAIL)$' "$log" | tail -n 1 || true)
  if [ "$corner" != none ] && ! check_annotation "$level" "$log" "$sdf" "$netlist"; then
    echo "run_switch: $level at $corner is not fully annotated, see $log"
    status=1
    return
  fi
  errors=$(grep -c "_switch_tb: ERROR" "$log" || true)
  wanted=$(grep -c "_switch_tb: ERROR at [0-9.]* ns: $output high pulse of" "$log" || true)
  if [ "$slow_leg" -eq 0 ]; then
    if [ "$verdict" != PASS ]; then
      echo "run_switch: $level at $corner failed, see $log"
      status=1
    fi
  elif [ "$verdict" = FAIL ] && [ "$errors" -gt 0 ] && [ "$errors" -eq "$wanted" ]; then
    echo "run_switch: $level at $corner failed on $output high pulses alone ($errors errors), as expected"
  else
    echo "run_switch: $level at $corner ended $verdict with $wanted of $errors errors on $output high pulses," \
      "where the slowed leg must fail it on those alone, see $log"
    status=1
  fi
}

models=("$kit"/stdcell/asap7sc7p5t_*.v "$kit/stdcell/empty.v")

for level in $levels; do
  for corner in $corners; do
    case "$corner" in
      SS|FF) ;;
      none) [ "$slow_leg" -eq 0 ] || usage ;;
      *) usage ;;
    esac
    sdf="$build/${level}_$corner.sdf"
    case "$level" in
      lane)
        if prepare lane "$lane_netlist" "$build/lane.v" u_rclk_mux_a.u_test_mux.u_mux u_rclk_mux_b.u_test_mux.u_mux \
           && { [ "$corner" = none ] || prepare_sdf lane "$sdf_dir/lane_$corner.sdf" "$sdf"; } \
           && { [ "$slow_leg" -eq 0 ] || slow_rise "$sdf" u_rclk_mux_a.u_rclk_force_gate.u_and A; }; then
          run_level lane "$corner" "$sdf" "$build/lane.v" rx_clk_a --top lane_switch_tb "${models[@]}" \
            "$build/lane.v" "$root/tests/switch/lane_switch_tb.sv"
        else
          status=1
        fi
        ;;
      quad)
        # The quad starts from a random register state, as silicon does. From an unknown state its register
        # bridge stays unknown after power-up (see the four-state simulation), and no read would answer.
        if prepare quad "$quad_netlist" "$build/quad.v" u_clock_root.u_core_test_mux.u_mux u_clock_root.u_cfg_test_mux.u_mux \
           && { [ "$corner" = none ] || prepare_sdf quad "$sdf_dir/quad_$corner.sdf" "$sdf"; } \
           && { [ "$slow_leg" -eq 0 ] || slow_rise "$sdf" u_clock_root.u_core_mux.u_pll22_gate.u_icg CLK; }; then
          run_level quad "$corner" "$sdf" "$build/quad.v" core_clk --top quad_switch_tb -initreg "random:$seed" \
            "${models[@]}" "$kit/fakeram_256x64.v" "$build/quad.v" "$root/tests/switch/snt_lane_stub.sv" \
            "$root/tests/switch/quad_switch_tb.sv"
        else
          status=1
        fi
        ;;
      *) usage ;;
    esac
  done
done

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
