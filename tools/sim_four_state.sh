#!/bin/sh
# Four-state simulation of the top in Poppy: one testbench run with every control output of
# the top and the lanes checked for unknown values from the end of the core reset on.
# Usage: tools/sim_four_state.sh [--test NAME] [FILE.sv ...]
# Each FILE.sv stands in for the RTL file of the same name.
set -eu
cd "$(dirname "$0")/.."

test=ring
if [ "${1:-}" = "--test" ]; then
  test=$2
  shift 2
fi

build=build/verif/xcheck
mkdir -p "$build"
: > "$build/files.f"
for file in $(cat tb/files.f) tb/ulc_top_tb_xcheck.sv; do
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      file=$replacement
    fi
  done
  echo "$file" >> "$build/files.f"
done

poppy sim -f "$build/files.f" --top ulc_top_tb_xcheck "+test=$test" --threads 4 > "$build/$test.log" 2>&1 || true
if ! grep -q 'cycles checked' "$build/$test.log"; then
  tail -20 "$build/$test.log"
  echo "XCHECK FAIL: the simulation did not finish"
  exit 1
fi
grep -E 'UNKNOWN' "$build/$test.log" | head -10
grep -E 'cycles checked|^BENCH|^XCHECK' "$build/$test.log"
grep -q '^XCHECK PASS' "$build/$test.log"
