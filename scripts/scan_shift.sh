#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--edit script] netlist build-folder [plusarg ...]
set -euo pipefail
cd "$(dirname "$0")/.."

edit=
while [ $# -gt 0 ]; do
  case $1 in
    --edit) edit=$2; shift 2 ;;
    *) break ;;
  esac
done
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

# One simulation shifts every chain at once, each from its own stream, so a
# chain that takes its neighbour's data fails.
start=$SECONDS
vvp -n "$build/scan_shift.vvp" "$@" > "$build/run.log" 2>&1 || { echo "simulator exit status $?"; status=1; }
grep -E '^scan shift: seed' "$build/run.log" || true
grep -E '^chain' "$build/run.log" || true
echo "simulation: $((SECONDS - start)) s"

# the run must give a verdict on every chain
verdict=$(grep -E '^scan shift: [0-9]+ passed, [0-9]+ failed$' "$build/run.log" || true)
if [ -z "$verdict" ]; then
  echo "scan shift: no verdict"
  tail -n 5 "$build/run.log"
  exit 1
fi
echo "$verdict"
read -r passed failed < <(echo "$verdict" | sed 's/scan shift: \([0-9]*\) passed, \([0-9]*\) failed/\1 \2/')
[ $((passed + failed)) -eq 16 ] || { echo "scan shift: $((passed + failed)) chains judged, 16 expected"; status=1; }
[ "$passed" -eq 16 ] && [ "$failed" -eq 0 ] || status=1
exit $status
