#!/usr/bin/env bash
# usage: scripts/reset_split.sh [--old commit] [--jobs n]
set -uo pipefail
cd "$(dirname "$0")/.."

commit=
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --old) commit=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "reset split: unknown option $1"; echo "RESET_SPLIT FAIL"; exit 2 ;;
  esac
done

variant=${commit:+old}
variant=${variant:-new}
build=build/tb/reset_split/$variant
job_limit=${RESET_SPLIT_JOB_LIMIT:-600}

# sweeps: offsets in ps from the handshake (commands) or from the word's write or push (captures)
command_first=-1000
command_limit=40000
core_step=50
cfg_step=100
capture_first=-1400
capture_last=200
capture_step=100
early_step=100
early_word=8
push_word=4
push_first=-2200
push_last=2200
push_step=200
full_every=2000

not_run() {
  echo "reset split did not run: $1"
  echo "RESET_SPLIT FAIL"
  exit 2
}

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

# the copy with split resets, and the simulation
python3 tests/reset_split/split_rtl.py --out "$build/rtl" "${sources[@]}" --cells tb/cells/*.v tb/macros/*.sv \
  > "$build/split.log" 2>&1 || { cat "$build/split.log"; not_run "the RTL copy could not be made"; }
cat "$build/split.log"
iverilog -g2012 -s reset_split_tb -o "$build/sim.vvp" tests/reset_split/reset_split_pkg.sv \
  tests/reset_split/reset_split_tb.sv "$build"/rtl/*.sv tb/cells/*.v tb/macros/*.sv > "$build/compile.log" 2>&1 \
  || { grep -v 'sorry: constant selects' "$build/compile.log" | head -n 20; not_run "compile error"; }

# a job waits for the run without a reset that its fall time is measured from
run_job() {
  local name=$1 arg base value waited=0
  shift
  local args=()
  for arg in "$@"; do
    if [[ $arg =~ ^\+at_ps=@([a-z_]+)@(-?[0-9]+)$ ]]; then
      base=${BASH_REMATCH[1]}
      while [ ! -f "$build/jobs/$base.rc" ] && [ $waited -lt $((2 * job_limit)) ]; do
        sleep 1
        waited=$((waited + 1))
      done
      value=$(sed -n 's/^RESET_SPLIT CALIBRATE \([0-9]*\)$/\1/p' "$build/jobs/$base.log" 2>/dev/null | tail -n 1)
      if [ -z "$value" ]; then
        echo "no fall time, $base gives no CALIBRATE line" > "$build/jobs/$name.log"
        echo 1 > "$build/jobs/$name.rc"
        return
      fi
      arg="+at_ps=$((value + BASH_REMATCH[2]))"
    fi
    args+=("$arg")
  done
  SECONDS=0
  timeout "$job_limit" vvp -n "$build/sim.vvp" "${args[@]}" > "$build/jobs/$name.log" 2>&1
  echo $? > "$build/jobs/$name.rc"
  echo "$SECONDS" > "$build/jobs/$name.seconds"
}
export -f run_job
export build job_limit

verdict() {
  grep -E '^RESET_SPLIT CASE (PASS|FAIL)' "$build/jobs/$1.log" 2>/dev/null | tail -n 1
}

finished() {
  [ "$(cat "$build/jobs/$1.rc" 2>/dev/null)" = 0 ] && [ -n "$(verdict "$1")" ]
}

# the runs without a reset first, then the long jobs, with the capture sweeps started once their
# run without a reset has had time to end
start=$SECONDS
seed=1
commands=()
for family in core cfg; do
  step=$core_step
  chunk=60
  if [ $family = cfg ]; then
    step=$cfg_step
    chunk=40
  fi
  for kind in write read both; do
    for ((first = command_first; first <= command_limit; first += step * chunk)); do
      seed=$((seed + 1))
      last=$((first + step * (chunk - 1)))
      job="${family}_${kind}_$first +case=${family}_$kind +first_ps=$first +last_ps=$last"
      commands+=("$job +step_ps=$step +limit_ps=$command_limit +split_seed=$seed")
    done
  done
done
{
  echo "calibrate_last +case=cap_word +word=2047"
  echo "calibrate_early +case=cap_word +word=$early_word"
  echo "calibrate_push +case=core_word +word=$push_word"
  printf '%s\n' "${commands[@]:0:8}"
  for offset in $(seq "$capture_first" "$capture_step" "$capture_last"); do
    seed=$((seed + 1))
    echo "cap_last_$offset +case=cap_word +word=2047 +at_ps=@calibrate_last@$offset" \
      "+offset_ps=$offset +split_seed=$seed"
  done
  printf '%s\n' "${commands[@]:8}"
  for full in 1 0; do
    for offset in $(seq "$push_first" "$push_step" "$push_last"); do
      [ $((offset % full_every == 0)) -eq $full ] || continue
      seed=$((seed + 1))
      echo "core_push_$offset +case=core_word +word=$push_word +at_ps=@calibrate_push@$offset" \
        "+offset_ps=$offset +split_seed=$seed +full=$full"
    done
  done
  for offset in $(seq "$capture_first" "$early_step" "$capture_last"); do
    seed=$((seed + 1))
    echo "cap_early_$offset +case=cap_word +word=$early_word +at_ps=@calibrate_early@$offset" \
      "+offset_ps=$offset +split_seed=$seed"
  done
} > "$build/jobs.list"
xargs -P "$jobs" -L 1 bash -c 'run_job "$@"' run < "$build/jobs.list"

# one line for each failing round, then the counts by case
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
  case_name=$(sed -n 's/^RESET_SPLIT CASE \(PASS\|FAIL\) \([a-z_]*\),.*/\2/p' "$build/jobs/$name.log" | tail -n 1)
  [[ $name == cap_last_* || $name == calibrate_last ]] && case_name="cap_word 2047"
  [[ $name == cap_early_* || $name == calibrate_early ]] && case_name="cap_word $early_word"
  line=$(verdict "$name")
  if [[ $line =~ ^RESET_SPLIT\ CASE\ PASS\ [a-z_]+,\ ([0-9]+)\ rounds$ ]]; then
    rounds=${BASH_REMATCH[1]}
    failed=0
  elif [[ $line =~ ^RESET_SPLIT\ CASE\ FAIL\ [a-z_]+,\ ([0-9]+)\ of\ ([0-9]+)\ rounds$ ]]; then
    failed=${BASH_REMATCH[1]}
    rounds=${BASH_REMATCH[2]}
  else
    echo "FAIL $name: $line"
    broken=1
    continue
  fi
  if grep -Eq '^(VVP ERROR|%[a-z/]+ error)' "$build/jobs/$name.log"; then
    echo "FAIL $name: $(grep -Em 1 '^(VVP ERROR|%[a-z/]+ error)' "$build/jobs/$name.log")"
    broken=1
    continue
  fi
  # an RTL check that fires counts as a failing round
  checks=$(grep -c '^ERROR:' "$build/jobs/$name.log")
  if [ "$checks" -gt 0 ]; then
    where=$(grep -m 1 '^ERROR:' "$build/jobs/$name.log" | sed -n 's/^ERROR: \([^:]*\):\([0-9]*\):.*/\1 \2/p')
    check=$(sed -n "${where#* }p" "${where% *}" 2>/dev/null | sed 's/^ *//')
    echo "FAIL $name: $checks RTL checks fired, the first $check"
    failed=$((failed + 1))
  fi
  total[$case_name]=$(( ${total[$case_name]:-0} + rounds ))
  failing[$case_name]=$(( ${failing[$case_name]:-0} + failed ))
  failures=$((failures + failed))
  while IFS= read -r line; do
    if [ $shown -lt 40 ]; then
      echo "$line"
      shown=$((shown + 1))
    fi
  done < <(grep '^FAIL' "$build/jobs/$name.log")
done < "$build/jobs.list"
[ $failures -gt $shown ] && echo "... $((failures - shown)) more failing rounds, see $build/jobs"

for case_name in "core_write" "core_read" "core_both" "cfg_write" "cfg_read" "cfg_both" \
    "cap_word 2047" "cap_word $early_word" "core_word"; do
  echo "case $case_name: ${failing[$case_name]:-0} of ${total[$case_name]:-0} rounds failed"
done
echo "$(wc -l < "$build/jobs.list") jobs on $jobs cores in $((SECONDS - start)) s"

if [ $broken -ne 0 ]; then
  echo "RESET_SPLIT FAIL"
  exit 2
fi
if [ $failures -ne 0 ]; then
  echo "RESET_SPLIT FAIL"
  exit 1
fi
echo "RESET_SPLIT PASS"
