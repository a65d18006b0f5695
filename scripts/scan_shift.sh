#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--edit script] [--parts count] netlist build-folder [plusarg ...]
set -euo pipefail
cd "$(dirname "$0")/.."

edit=
parts=1
while [ $# -gt 0 ]; do
  case $1 in
    --edit) edit=$2; shift 2 ;;
    --parts) parts=$2; shift 2 ;;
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

# Chain k is shifted in part k mod parts while the other scan inputs stay
# low, so a part costs little more than its own chains and gives its own verdict.
start=$SECONDS
rm -f "$build"/run*.log
pids=()
sizes=()
for ((part = 0; part < parts; part++)); do
  mask=0
  size=0
  for ((chain = part; chain < 16; chain += parts)); do
    mask=$((mask | 1 << chain))
    size=$((size + 1))
  done
  sizes+=("$size")
  vvp -n "$build/scan_shift.vvp" "+chains=$(printf %04x "$mask")" "$@" > "$build/run$part.log" 2>&1 &
  pids+=($!)
done
for part in "${!pids[@]}"; do
  wait "${pids[$part]}" || echo "part $part: simulator exit status $?"
done
grep -hE '^chain' "$build"/run*.log | sort -n -k 2,2 || true
echo "simulation: $((SECONDS - start)) s, $parts parts"

# every part must give a verdict on its own chains
passed=0
failed=0
for part in "${!pids[@]}"; do
  verdict=$(grep -E '^scan shift: [0-9]+ passed, [0-9]+ failed$' "$build/run$part.log" || true)
  if [ -z "$verdict" ]; then
    echo "part $part: no verdict"
    tail -n 5 "$build/run$part.log"
    status=1
    continue
  fi
  read -r part_passed part_failed < <(echo "$verdict" | sed 's/scan shift: \([0-9]*\) passed, \([0-9]*\) failed/\1 \2/')
  [ $((part_passed + part_failed)) -eq "${sizes[$part]}" ] || { echo "part $part: $verdict, ${sizes[$part]} chains shifted"; status=1; }
  passed=$((passed + part_passed))
  failed=$((failed + part_failed))
done
echo "scan shift: $passed passed, $failed failed"
[ "$passed" -eq 16 ] && [ "$failed" -eq 0 ] || status=1
exit $status
