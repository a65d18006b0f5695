#!/usr/bin/env bash
# usage: scripts/pulse_count.sh [case file ...]
set -euo pipefail
cd "$(dirname "$0")/.."

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(tests/cases/pulse_count/modes.txt)
fi

build=build/tb/pulse_count
mkdir -p "$build"
iverilog -g2012 -o "$build/pulse_count.vvp" \
  tests/pulse_count/pulse_count_tb.sv \
  rtl/srch_occ.sv rtl/srch_clock_mux.sv rtl/srch_sync.sv rtl/srch_reset_sync.sv \
  tb/cells/*.v

runs=0
misses=0
for file in "${cases[@]}"; do
  while read -r line; do
    [ -z "$line" ] && continue
    runs=$((runs + 1))
    read -ra plusargs <<< "$line"
    output=$(vvp -n "$build/pulse_count.vvp" "${plusargs[@]}" 2>&1) || true
    verdict=$(grep -E '^PULSE (PASS|FAIL)' <<< "$output" | tail -n 1)
    echo "$line: ${verdict:-no verdict}"
    if [[ "$verdict" != "PULSE PASS"* ]]; then
      grep '^MISS' <<< "$output" | head -n 5 || true
      misses=$((misses + 1))
    fi
  done < "$file"
done

if [ "$runs" -eq 0 ]; then
  echo "pulse count: no run"
  exit 1
fi
echo "pulse count: $((runs - misses)) passed, $misses failed"
[ "$misses" -eq 0 ]
