#!/usr/bin/env bash
# usage: scripts/pulse_count.sh [--netlist netlist --build folder] [case file ...]
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=
build=build/tb/pulse_count
while [[ "${1:-}" == --* ]]; do
  case $1 in
    --netlist) netlist=$2 ;;
    --build) build=$2 ;;
    *) echo "pulse count: unknown option $1"; exit 1 ;;
  esac
  shift 2
done

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(tests/cases/pulse_count/modes.txt)
fi

mkdir -p "$build"
if [ -z "$netlist" ]; then
  iverilog -g2012 -o "$build/pulse_count.vvp" \
    tests/pulse_count/pulse_count_tb.sv \
    rtl/srch_occ.sv rtl/srch_clock_mux.sv rtl/srch_sync.sv rtl/srch_reset_sync.sv \
    tb/cells/*.v
else
  # the whole block at gate level, a database written out as Verilog first
  netlist=$(python3 scripts/gate_netlist.py verilog "$netlist" "$build/netlist.v")
  python3 scripts/gate_netlist.py models "$netlist" "$build/cell_models.v"
  iverilog -g2012 -DNETLIST -s pulse_count_tb -o "$build/pulse_count.vvp" \
    tests/pulse_count/pulse_count_tb.sv "$build/cell_models.v" tb/macros/*.sv "$netlist" \
    > "$build/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$build/compile.log" | head -n 20; exit 1; }
fi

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
