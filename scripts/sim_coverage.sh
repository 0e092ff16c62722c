#!/bin/sh
# Line and branch coverage of the RTL over every run of the testbench, in Verilator, with the
# runs that fail included. Sign-off's own coverage check is the gate; this shows the figures
# and the uncovered points (build/verif/coverage/uncovered.txt) while runs still fail.
# Usage: scripts/sim_coverage.sh
set -eu
cd "$(dirname "$0")/.."

build=build/verif/coverage
rm -rf "$build/runs"
mkdir -p "$build/runs"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
  --coverage-line --top-module ulc_top_tb -Mdir "$build/obj" -f tb/files.f > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

# The runs of designs/ulc_top.json, three at a time
python3 -c 'import json; print("\n".join(json.load(open("designs/ulc_top.json"))["bench"]["plusargs"]))' \
  | nl -nln | while read -r number args; do
      echo "$build/obj/Vulc_top_tb $args +period_ns=0.904224 +verilator+coverage+file+$build/runs/$number.dat > $build/runs/$number.log 2>&1"
    done | xargs -P 3 -I{} sh -c '{} || true'

for log in "$build"/runs/*.log; do
  printf '%-28s %s\n' "$(sed -n 's/^case \([a-z_0-9]*\):.*/\1/p' "$log")" "$(grep -m1 -o 'BENCH PASS\|BENCH FAIL.*\|%Error.*' "$log" | cut -c1-60)"
done
python3 scripts/coverage_summary.py "$build"/runs/*.dat
