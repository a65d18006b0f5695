#!/usr/bin/env bash
# usage: scripts/reset_x.sh [plusarg ...]
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb/reset_x
mkdir -p "$build"
iverilog -g2012 -s reset_x_tb -o "$build/reset_x.vvp" \
  tests/reset_x/reset_x_tb.sv rtl/*.sv tb/cells/*.v tb/macros/*.sv \
  2> "$build/compile.log" || { cat "$build/compile.log"; exit 1; }

vvp -n "$build/reset_x.vvp" "$@" | tee "$build/run.log"
grep -q '^RESET_X PASS' "$build/run.log"
