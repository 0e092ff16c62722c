#!/bin/sh
# Combine latency over every PRB with the lanes aligned at line rate (the latency case), from
# the PRB's last RE leaving the latest elastic buffer to its last byte on the MAC port.
# Usage: scripts/sim_latency.sh [--limit CYCLES]   (default 32)
set -eu
cd "$(dirname "$0")/.."

limit=32
if [ "${1:-}" = "--limit" ]; then
  limit=$2
fi

build=build/verif/latency
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ulc_top_tb_latency \
  -Mdir "$build/obj" -f tb/files.f tb/ulc_top_tb_latency.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
"$build/obj/Vulc_top_tb_latency" +test=latency "+limit=$limit" +period_ns=0.904224 > "$build/run.log" 2>&1 || true
grep 'ERROR\|FIGURE\|PRBs measured\|LATENCY\|BENCH' "$build/run.log" | head -20
grep -q '^BENCH PASS' "$build/run.log" && grep -q '^LATENCY PASS' "$build/run.log"
