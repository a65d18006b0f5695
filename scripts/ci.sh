#!/usr/bin/env bash
# Runs the CI steps, two groups side by side, and prints one closing line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# thread budget
threads=${CI_THREADS:-$(nproc)}
flow_threads=8
if [ "$threads" -lt 10 ]; then
  flow_threads=$((threads > 3 ? threads - 2 : 1))
fi
function_threads=$((threads > flow_threads ? threads - flow_threads : 1))

# The scan shift simulation takes one thread. With ten threads or more it
# runs beside both placed checks. Below that the early sign-off run follows
# the floorplan checks with the rest.
scan_beside=$((threads >= 10))
early_threads=$((threads > 1 ? threads - 1 : 1))
[ "$scan_beside" -eq 0 ] || early_threads=$((threads - 3))

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    echo pass >"build/ci/$name.verdict"
  else
    echo "FAIL $name ($((SECONDS - start)) s); last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
    echo fail >"build/ci/$name.verdict"
  fi
}

blocked() {
  local reason=$1
  shift
  for name in "$@"; do
    echo "FAIL $name (not run, $reason)"
    echo fail >"build/ci/$name.verdict"
  done
}

passes() {
  [ "$(cat "build/ci/$1.verdict" 2>/dev/null)" = pass ]
}

# function checks and own simulations
function_group() {
  step model make model-test
  step vectors make check-vectors
  step pulse_count make pulse-count
  step reset_x make reset-x
  step reset_split make reset-split RESET_SPLIT_JOBS="$function_threads"
  step reset_split_fail make reset-split-fail RESET_SPLIT_JOBS="$function_threads"
  step cfg_reset make cfg-reset CFG_RESET_JOBS="$function_threads" CFG_RESET_SEED=1
  step cfg_reset_fail make cfg-reset-fail CFG_RESET_JOBS="$function_threads" CFG_RESET_SEED=1
  step cfg_reset_split make cfg-reset-split CFG_RESET_SPLIT_JOBS="$function_threads"
  step cfg_reset_split_fail make cfg-reset-split-fail CFG_RESET_SPLIT_JOBS="$function_threads"
  step signoff_function make ci-function CORES="$function_threads"
}

# The checks of a stage run beside the next stage. They read the copy that
# the stage leaves in build/flow, and -o tells make that the stage is made,
# because its recipe would copy the database again under a reading check.
# A check session is single-threaded apart from reading the database.
# The flow's own metric reports are skipped, as in the closure stages: each
# takes two to three minutes of timing and power reports that no CI step
# reads, and the databases are the same without them.
flow_group() {
  step flow_global make global FLOW_THREADS="$flow_threads" SKIP_REPORT_METRICS=1
  if passes flow_global; then
    step flow_check make -j 2 --output-sync -o global flow-check flow-check-fail FLOW_THREADS=1 &
    local check=$!
    step flow_place make -o global place FLOW_THREADS="$flow_threads" SKIP_REPORT_METRICS=1
    wait "$check"
  else
    blocked "no globally placed design" flow_check flow_place
  fi

  if ! passes flow_place; then
    blocked "no placed design" scan_shift floorplan_check signoff_early
    return
  fi

  step scan_shift make scan-shift NETLIST=build/flow/placed.odb NETLIST_BUILD=build/tb/netlist &
  local scan=$!
  if [ "$scan_beside" -eq 1 ]; then
    step floorplan_check make -j 2 --output-sync -o place check-floorplan FLOW_THREADS=1 &
    local floorplan=$!
    step signoff_early make ci-early CORES="$early_threads"
    wait "$floorplan"
  else
    step floorplan_check make -j 2 --output-sync -o place check-floorplan FLOW_THREADS=1
    step signoff_early make ci-early CORES="$early_threads"
  fi
  wait "$scan"
}

rm -f build/ci/*.verdict
echo "threads: $threads (flow $flow_threads, function sign-off $function_threads, early sign-off $early_threads, scan shift 1)"
start=$SECONDS
function_group &
flow_group &
wait

for verdict in build/ci/*.verdict; do
  [ -e "$verdict" ] || continue
  if [ "$(cat "$verdict")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$(basename "$verdict" .verdict)")
  fi
done
if [ "$passed" -eq 0 ] && [ "$failed" -eq 0 ]; then
  echo "no CI step ran"
  exit 1
fi
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
