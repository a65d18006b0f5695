#!/usr/bin/env bash
# usage: scripts/cfg_reset.sh [--old commit] [--jobs n] [--seed n]
set -uo pipefail
cd "$(dirname "$0")/.."

commit=
jobs=4
seed=$(( $(date +%s) % 100000 ))
while [ $# -gt 0 ]; do
  case $1 in
    --old) commit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "cfg reset: unknown option $1"; echo "CFG_RESET FAIL"; exit 2 ;;
  esac
done

variant=${commit:+old}
variant=${variant:-new}
build=build/tb/cfg_reset/$variant
job_limit=${CFG_RESET_JOB_LIMIT:-600}

# sweep: offsets in ps of the cfg_rst_n fall from the command's handshake, each offset once with the
# AXI write and read channels holding their last transfer and once with random idle values
first=-1000
last=6000
step=250
pass_chunk=4
cases="ref_data pass_ctrl capture snap_read"

not_run() {
  echo "cfg reset did not run: $1"
  echo "CFG_RESET FAIL"
  exit 2
}

[[ $seed =~ ^[0-9]+$ ]] || not_run "seed $seed is not a number"
for tool in iverilog vvp python3 timeout xargs; do
  command -v "$tool" >/dev/null 2>&1 || not_run "no $tool"
done

rm -rf "$build"
mkdir -p "$build/jobs"

# sources
if [ -n "$commit" ]; then
  command -v git >/dev/null 2>&1 || not_run "no git"
  files=$(git ls-tree --name-only "$commit" rtl/ 2>"$build/git.log") \
    || not_run "git cannot list rtl/ of $commit: $(head -n 1 "$build/git.log")"
  [ -n "$files" ] || not_run "rtl/ of $commit is empty"
  mkdir -p "$build/source"
  for file in $files; do
    git show "$commit:$file" > "$build/source/$(basename "$file")" 2>>"$build/git.log" \
      || not_run "git show $commit:$file failed"
  done
  sources=("$build"/source/*.sv)
else
  sources=(rtl/*.sv)
fi

# Icarus gives X for a genvar in a port expression, which leaves the snapshot unknown, so the
# simulation takes the reset split copy of the RTL, whose split delays stay at zero here
python3 tests/reset_split/split_rtl.py --out "$build/rtl" "${sources[@]}" --cells tb/cells/*.v tb/macros/*.sv \
  > "$build/split.log" 2>&1 || { cat "$build/split.log"; not_run "the RTL copy could not be made"; }
iverilog -g2012 -s cfg_reset_tb -o "$build/sim.vvp" tests/reset_split/reset_split_pkg.sv \
  tests/cfg_reset/cfg_reset_tb.sv "$build"/rtl/*.sv tb/cells/*.v tb/macros/*.sv > "$build/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$build/compile.log" | head -n 20; not_run "compile error"; }

run_job() {
  local name=$1
  shift
  SECONDS=0
  timeout "$job_limit" vvp -n "$build/sim.vvp" "$@" > "$build/jobs/$name.log" 2>&1
  echo $? > "$build/jobs/$name.rc"
  echo "$SECONDS" > "$build/jobs/$name.seconds"
}
export -f run_job
export build job_limit

verdict() {
  grep -E '^CFG_RESET CASE (PASS|FAIL|BROKEN)' "$build/jobs/$1.log" 2>/dev/null | tail -n 1
}

finished() {
  [ "$(cat "$build/jobs/$1.rc" 2>/dev/null)" = 0 ] && [ -n "$(verdict "$1")" ]
}

# pass chunks first, late falls leading
echo "seed $seed"
start=$SECONDS
job=0
{
  for ((from = first + (last - first) / (step * pass_chunk) * step * pass_chunk; from >= first;
        from -= step * pass_chunk)); do
    to=$((from + step * (pass_chunk - 1)))
    [ $to -le $last ] || to=$last
    job=$((job + 1))
    echo "pass_ctrl_$from +case=pass_ctrl +first_ps=$from +last_ps=$to +step_ps=$step +seed=$((seed + job))"
  done
  for name in ref_data capture snap_read; do
    job=$((job + 1))
    echo "$name +case=$name +first_ps=$first +last_ps=$last +step_ps=$step +seed=$((seed + job))"
  done
} > "$build/jobs.list"
xargs -P "$jobs" -L 1 bash -c 'run_job "$@"' run < "$build/jobs.list"

# one line for each failing point, then the counts by case
broken=0
shown=0
failures=0
declare -A total failing
while read -r name _; do
  if ! finished "$name"; then
    echo "FAIL $name did not finish (exit $(cat "$build/jobs/$name.rc" 2>/dev/null || echo none))"
    broken=1
    continue
  fi
  line=$(verdict "$name")
  if [[ $line =~ ^CFG_RESET\ CASE\ PASS\ ([a-z_]+),\ ([0-9]+)\ points$ ]]; then
    case_name=${BASH_REMATCH[1]}
    points=${BASH_REMATCH[2]}
    failed=0
  elif [[ $line =~ ^CFG_RESET\ CASE\ FAIL\ ([a-z_]+),\ ([0-9]+)\ of\ ([0-9]+)\ points$ ]]; then
    case_name=${BASH_REMATCH[1]}
    failed=${BASH_REMATCH[2]}
    points=${BASH_REMATCH[3]}
  else
    echo "FAIL $name: $line"
    grep -m 1 '^BROKEN' "$build/jobs/$name.log" | cut -c 1-600
    broken=1
    continue
  fi
  if grep -Eq '^(VVP ERROR|%[a-z/]+ error)' "$build/jobs/$name.log"; then
    echo "FAIL $name: $(grep -Em 1 '^(VVP ERROR|%[a-z/]+ error)' "$build/jobs/$name.log")"
    broken=1
    continue
  fi
  # an RTL check that fires counts as a failing point
  checks=$(grep -c '^ERROR:' "$build/jobs/$name.log")
  if [ "$checks" -gt 0 ]; then
    where=$(grep -m 1 '^ERROR:' "$build/jobs/$name.log" | sed -n 's/^ERROR: \([^:]*\):\([0-9]*\):.*/\1 \2/p')
    check=$(sed -n "${where#* }p" "${where% *}" 2>/dev/null | sed 's/^ *//')
    echo "FAIL $name: $checks RTL checks fired, the first $check"
    failed=$((failed + 1))
  fi
  total[$case_name]=$(( ${total[$case_name]:-0} + points ))
  failing[$case_name]=$(( ${failing[$case_name]:-0} + failed ))
  failures=$((failures + failed))
  while IFS= read -r line; do
    if [ $shown -lt 40 ]; then
      echo "$line"
      shown=$((shown + 1))
    fi
  done < <(grep '^FAIL' "$build/jobs/$name.log")
done < "$build/jobs.list"
[ $failures -gt $shown ] && echo "... $((failures - shown)) more failing points, see $build/jobs"

expected=$(( 2 * ((last - first) / step + 1) ))
for case_name in $cases; do
  echo "case $case_name: ${failing[$case_name]:-0} of ${total[$case_name]:-0} points failed"
  if [ $broken -eq 0 ] && [ "${total[$case_name]:-0}" -ne $expected ]; then
    echo "FAIL case $case_name ran ${total[$case_name]:-0} points, the sweep has $expected"
    broken=1
  fi
done
echo "$(wc -l < "$build/jobs.list") jobs on $jobs cores in $((SECONDS - start)) s, seed $seed"

if [ $broken -ne 0 ]; then
  echo "CFG_RESET FAIL"
  exit 2
fi
if [ $failures -ne 0 ]; then
  echo "CFG_RESET FAIL"
  exit 1
fi
echo "CFG_RESET PASS"
