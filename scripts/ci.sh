#!/usr/bin/env bash
# Runs the CI steps, two groups side by side, and prints one closing line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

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

# function checks and own simulations
function_group() {
  step model make model-test
  step vectors make check-vectors
  step pulse_count make pulse-count
  step reset_x make reset-x
  step signoff_function make ci-function CORES=6
}

# flow through global placement, then the checks on the placed database
flow_group() {
  step flow_place make ci-flow
  step floorplan_check make check-floorplan
  step signoff_early make ci-early CORES=4
  step scan_shift make scan-shift NETLIST=build/flow/placed.odb
}

rm -f build/ci/*.verdict
function_group &
flow_group &
wait

for verdict in build/ci/*.verdict; do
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
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
