#!/bin/bash
# Gearbox mutant kills
# Usage: mutate_gearbox.sh [MUTANT_LIST]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
list=${1:-$root/tests/cases/gearbox_mutants.txt}
source_file="$root/rtl/lane/gearbox.sv"
work="$root/build/gearbox_mutants"
export SEEDS=${SEEDS:-"1 2"}

if [ ! -r "$list" ]; then
  echo "mutate_gearbox: cannot read $list"
  echo "MUTANTS FAIL"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Apply one from/to pair to a mutant copy, which must match exactly once
apply_pair() {
  local copy=$1 from=$2 to=$3 text count
  text=$(cat "$copy"; printf x)
  text=${text%x}
  count=$(grep -cF -- "$from" "$copy")
  if [ "$count" -ne 1 ]; then
    echo "mutate_gearbox: '$from' matches $count lines of $copy"
    return 1
  fi
  to=${to//\\n/$'\n'}
  printf '%s' "${text/"$from"/"$to"}" > "$copy"
}

# Write the copies from the list
names=()
current=""
from=""
while IFS= read -r line || [ -n "$line" ]; do
  case "$line" in
    "mutant: "*)
      current=${line#mutant: }
      names+=("$current")
      mkdir -p "$work/$current"
      cp "$source_file" "$work/$current/gearbox.sv"
      ;;
    "from: "*)
      from=${line#from: }
      ;;
    "to: "*)
      if [ -z "$current" ] || ! apply_pair "$work/$current/gearbox.sv" "$from" "${line#to: }"; then
        echo "MUTANTS FAIL"
        exit 1
      fi
      ;;
  esac
done < "$list"
if [ "${#names[@]}" -eq 0 ]; then
  echo "mutate_gearbox: no mutants in $list"
  echo "MUTANTS FAIL"
  exit 1
fi

# Run the bench on the unchanged copy, then on each mutant
mkdir -p "$work/original"
cp "$source_file" "$work/original/gearbox.sv"
status=0
results=()
for name in original "${names[@]}"; do
  echo "mutate_gearbox: $name"
  if [ "$name" != original ] && cmp -s "$source_file" "$work/$name/gearbox.sv"; then
    echo "mutate_gearbox: $name leaves the source unchanged"
  fi
  GEARBOX_RTL="$work/$name/gearbox.sv" BUILD_DIR="$work/$name/build" \
    "$root/tb/unit/run_gearbox.sh" > "$work/$name/bench.log" 2>&1
  verdict=$(tail -n 1 "$work/$name/bench.log")
  first_error=$(cat "$work/$name/build"/*.log 2>/dev/null | grep -m 1 "BENCH ERROR" | sed 's/.*BENCH ERROR //')
  if [ "$name" = original ]; then
    [ "$verdict" = "BENCH PASS" ] && outcome="passes" || outcome="FAILS"
  else
    [ "$verdict" = "BENCH FAIL" ] && outcome="killed" || outcome="SURVIVES"
  fi
  case "$outcome" in
    FAILS|SURVIVES) status=1 ;;
  esac
  results+=("$(printf '%-26s %-9s %s' "$name" "$outcome" "$first_error")")
  echo "  $outcome $first_error"
done

echo
printf '%-26s %-9s %s\n' mutant outcome "first error"
printf '%s\n' "${results[@]}"
if [ "$status" -eq 0 ]; then
  echo "MUTANTS PASS"
else
  echo "MUTANTS FAIL"
fi
exit "$status"
