#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--edit script] netlist build-folder [plusarg ...]
set -euo pipefail
cd "$(dirname "$0")/.."

edit=
if [ "${1:-}" = --edit ]; then
  edit=$2
  shift 2
fi
netlist=$1
build=$2
shift 2
mkdir -p "$build"

netlist=$(python3 scripts/gate_netlist.py verilog "$netlist" "$build/netlist.v")

if [ -n "$edit" ]; then
  python3 "$edit" "$netlist" "$build/edited.v"
  netlist=$build/edited.v
fi

# chains traced pin by pin; the simulation runs on whatever was traced
status=0
python3 scripts/gate_netlist.py chains "$netlist" "$build/scan_chains.svh" | tee "$build/chains.log" \
  || status=1
[ -s "$build/scan_chains.svh" ] || exit 1
python3 scripts/gate_netlist.py models "$netlist" "$build/cell_models.v"

start=$SECONDS
iverilog -g2012 -s scan_shift_tb -I "$build" -o "$build/scan_shift.vvp" \
  tb/scan_shift_tb.sv "$build/cell_models.v" tb/macros/*.sv "$netlist" \
  > "$build/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$build/compile.log" | head -n 20; exit 1; }
echo "compile: $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$build/scan_shift.vvp" "$@" > "$build/run.log" 2>&1 || echo "simulator exit status $?"
grep -E '^(chain|scan shift)' "$build/run.log" || true
echo "simulation: $((SECONDS - start)) s"
if ! grep -q '^scan shift: ' "$build/run.log"; then
  echo "scan shift: no verdict"
  tail -n 5 "$build/run.log"
fi
grep -q '^scan shift: 16 passed, 0 failed$' "$build/run.log" || status=1
exit $status
