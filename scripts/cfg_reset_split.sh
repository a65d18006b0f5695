#!/usr/bin/env bash
# usage: scripts/cfg_reset_split.sh [--old commit] [--jobs n] [--draws n] [--seed n]
set -uo pipefail
cd "$(dirname "$0")/.."

commit=
jobs=4
draws=3
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --old) commit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --draws) draws=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "cfg reset split: unknown option $1"; echo "CFG_RESET_SPLIT FAIL"; exit 2 ;;
  esac
done

variant=${commit:+old}
variant=${variant:-new}
build=build/tb/cfg_reset_split/$variant
job_limit=${CFG_RESET_SPLIT_JOB_LIMIT:-600}

# sweep: offsets in ps of the cfg_rst_n fall from the send edge, the cfg_clk edge at which
# cmd_toggle flips, each offset with new split delays of 1 to spread ps in every draw. a pass
# takes about 10 s to simulate, so each PASS_CTRL round is followed by the SNAP_DATA round of the
# same point, and the pass cases draw once where the fall is more than spread ps from the edge,
# which every draw puts on the same side of it for every reader.
first=-60
last=20
step=2
spread=40
pass_outer_draws=1
cases="ref_data pass_ctrl capture snap_read"
groups="pass_ctrl+snap_read ref_data capture"
declare -A group_jobs=([pass_ctrl+snap_read]=$jobs [ref_data]=1 [capture]=1)
declare -A group_outer=([pass_ctrl+snap_read]=$pass_outer_draws [ref_data]=$draws [capture]=$draws)

not_run() {
  echo "cfg reset split did not run: $1"
  echo "CFG_RESET_SPLIT FAIL"
  exit 2
}

for value in "$jobs" "$draws" "$seed"; do
  [[ $value =~ ^[1-9][0-9]*$ ]] || not_run "$value is not a positive number"
done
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

# the copy in which every reader of a reset-derived net takes it through a delay of its own
python3 tests/reset_split/split_rtl.py --out "$build/rtl" "${sources[@]}" --cells tb/cells/*.v tb/macros/*.sv \
  > "$build/split.log" 2>&1 || { cat "$build/split.log"; not_run "the RTL copy could not be made"; }
cat "$build/split.log"
grep -q '^srch_regs: .* reads ' "$build/rtl/split_report.txt" \
  || not_run "no flop of srch_regs reads a reset copy of its own, see $build/rtl/split_report.txt"
iverilog -g2012 -s cfg_reset_split_tb -o "$build/sim.vvp" tests/reset_split/reset_split_pkg.sv \
  tests/cfg_reset_split/cfg_reset_split_tb.sv "$build"/rtl/*.sv tb/cells/*.v tb/macros/*.sv \
  > "$build/compile.log" 2>&1 \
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

verdicts() {
  grep -E '^CFG_RESET_SPLIT CASE (PASS|FAIL|BROKEN)' "$build/jobs/$1.log" 2>/dev/null
}

finished() {
  [ "$(cat "$build/jobs/$1.rc" 2>/dev/null)" = 0 ] && [ -n "$(verdicts "$1")" ]
}

# each job takes every n-th offset, so that the rounds that run a pass spread over the jobs
echo "seed $seed, delays 1 to $spread ps, $draws draws per point, $pass_outer_draws for the pass cases" \
  "more than $spread ps from the edge"
start=$SECONDS
job=0
{
  for group in $groups; do
    count=${group_jobs[$group]}
    for ((part = 0; part < count; part++)); do
      job=$((job + 1))
      echo "${group/+/_}_$part +case=$group +first_ps=$((first + part * step)) +last_ps=$last" \
        "+step_ps=$((step * count)) +draws=$draws +outer_draws=${group_outer[$group]} +spread_ps=$spread" \
        "+seed=$seed +split_seed=$((seed * 1000 + job))"
    done
  done
} > "$build/jobs.list"
xargs -P "$jobs" -L 1 bash -c 'run_job "$@"' run < "$build/jobs.list"

# one line for each failing point, then the counts by case
broken=0
failures=0
declare -A total failing
while read -r name group_arg _; do
  if ! finished "$name"; then
    echo "FAIL $name did not finish (exit $(cat "$build/jobs/$name.rc" 2>/dev/null || echo none))"
    broken=1
    continue
  fi
  if grep -Eq '^(VVP ERROR|%[a-z/]+ error)' "$build/jobs/$name.log"; then
    echo "FAIL $name: $(grep -Em 1 '^(VVP ERROR|%[a-z/]+ error)' "$build/jobs/$name.log")"
    broken=1
    continue
  fi
  checks=$(grep -c '^ERROR:' "$build/jobs/$name.log")
  group=${group_arg#+case=}
  for case_name in ${group//+/ }; do
    line=$(verdicts "$name" | grep -E "^CFG_RESET_SPLIT CASE [A-Z]+ $case_name(,|$)" | tail -n 1)
    if [[ $line =~ ^CFG_RESET_SPLIT\ CASE\ PASS\ $case_name,\ ([0-9]+)\ points$ ]]; then
      points=${BASH_REMATCH[1]}
      failed=0
    elif [[ $line =~ ^CFG_RESET_SPLIT\ CASE\ FAIL\ $case_name,\ ([0-9]+)\ of\ ([0-9]+)\ points$ ]]; then
      failed=${BASH_REMATCH[1]}
      points=${BASH_REMATCH[2]}
    else
      echo "FAIL $name gives no verdict for $case_name: ${line:-none}"
      grep -m 1 '^BROKEN' "$build/jobs/$name.log" | cut -c 1-600
      broken=1
      continue
    fi
    if ! grep -q "^CFG_RESET_SPLIT SEND $case_name [0-9]" "$build/jobs/$name.log"; then
      echo "FAIL $name gives no send edge for $case_name"
      broken=1
      continue
    fi
    # an RTL check that fires counts as a failing point of each case of the job
    if [ "$checks" -gt 0 ]; then
      where=$(grep -m 1 '^ERROR:' "$build/jobs/$name.log" | sed -n 's/^ERROR: \([^:]*\):\([0-9]*\):.*/\1 \2/p')
      check=$(sed -n "${where#* }p" "${where% *}" 2>/dev/null | sed 's/^ *//')
      echo "FAIL $name: $checks RTL checks fired, the first $check"
      failed=$((failed + 1))
    fi
    total[$case_name]=$(( ${total[$case_name]:-0} + points ))
    failing[$case_name]=$(( ${failing[$case_name]:-0} + failed ))
    failures=$((failures + failed))
    grep "^FAIL $case_name " "$build/jobs/$name.log"
  done
done < "$build/jobs.list"

expected=$(( (last - first) / step + 1 ))
for case_name in $cases; do
  echo "case $case_name: ${failing[$case_name]:-0} of ${total[$case_name]:-0} points failed"
  if [ $broken -eq 0 ] && [ "${total[$case_name]:-0}" -ne $expected ]; then
    echo "FAIL case $case_name ran ${total[$case_name]:-0} points, the sweep has $expected"
    broken=1
  fi
done
echo "$(wc -l < "$build/jobs.list") jobs on $jobs cores in $((SECONDS - start)) s, seed $seed"

if [ $broken -ne 0 ]; then
  echo "CFG_RESET_SPLIT FAIL"
  exit 2
fi
if [ $failures -ne 0 ]; then
  echo "CFG_RESET_SPLIT FAIL"
  exit 1
fi
echo "CFG_RESET_SPLIT PASS"
