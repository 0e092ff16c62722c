#!/bin/sh
# Tracker bound: worst weight read and worst update on one estimate bank, against 12 cycles.
# Usage: scripts/sim_tracker_bound.sh [--limit CYCLES]
set -eu
cd "$(dirname "$0")/.."

limit=12
if [ "${1:-}" = "--limit" ]; then
  limit=$2
fi

build=build/verif/tracker_bound
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ulc_tracker_tb_bound \
  -Mdir "$build/obj" tb/models/*.sv rtl/common/*.sv rtl/top/ulc_tracker*.sv rtl/top/ulc_reciprocal.sv \
  tb/ulc_tracker_tb_bound.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/Vulc_tracker_tb_bound" "+limit=$limit" > "$build/run.log" 2>&1 || true
grep -v '^-' "$build/run.log"
grep -q '^BOUND PASS' "$build/run.log"
