#!/bin/bash
# Status crossing mutant kills
# Usage: mutate_status_sync.sh [MUTANT_LIST]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
list=${1:-$root/tests/cases/status_sync_mutants.txt}
source_file="$root/rtl/lane/status_sync.sv"
work=${BUILD_DIR:-$root/build}/status_sync_mutants

if [ ! -r "$list" ]; then
  echo "mutate_status_sync: cannot read $list"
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
    echo "mutate_status_sync: '$from' matches $count lines of $copy"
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
      cp "$source_file" "$work/$current/status_sync.sv"
      ;;
    "from: "*)
      from=${line#from: }
      ;;
    "to: "*)
      if [ -z "$current" ] || ! apply_pair "$work/$current/status_sync.sv" "$from" "${line#to: }"; then
        echo "MUTANTS FAIL"
        exit 1
      fi
      ;;
  esac
done < "$list"
if [ "${#names[@]}" -eq 0 ]; then
  echo "mutate_status_sync: no mutants in $list"
  echo "MUTANTS FAIL"
  exit 1
fi

# Run the bench on the unchanged copy, then on each mutant
mkdir -p "$work/original"
cp "$source_file" "$work/original/status_sync.sv"
status=0
results=()
for name in original "${names[@]}"; do
  echo "mutate_status_sync: $name"
  if [ "$name" != original ] && cmp -s "$source_file" "$work/$name/status_sync.sv"; then
    echo "mutate_status_sync: $name leaves the source unchanged"
  fi
  STATUS_SYNC_RTL="$work/$name/status_sync.sv" BUILD_DIR="$work/$name/build" \
    "$root/tb/unit/run_status_sync.sh" > "$work/$name/bench.log" 2>&1
  verdict=$(tail -n 1 "$work/$name/bench.log")
  first_error=$(grep -m 1 "FAIL at" "$work/$name/bench.log" | sed 's/.*FAIL at [0-9]*: //')
  if [ "$name" = original ]; then
    [ "$verdict" = "BENCH PASS" ] && outcome="passes" || outcome="FAILS"
  else
    [ "$verdict" = "BENCH FAIL" ] && outcome="killed" || outcome="SURVIVES"
  fi
  case "$outcome" in
    FAILS|SURVIVES) status=1 ;;
  esac
  results+=("$(printf '%-16s %-9s %s' "$name" "$outcome" "$first_error")")
  echo "  $outcome $first_error"
done

echo
printf '%-16s %-9s %s\n' mutant outcome "first error"
printf '%s\n' "${results[@]}"
if [ "$status" -eq 0 ]; then
  echo "MUTANTS PASS"
else
  echo "MUTANTS FAIL"
fi
exit "$status"
