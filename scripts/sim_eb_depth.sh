#!/bin/sh
# Elastic buffer high-water mark at EB_DEPTH 8, 16 and 24, with back-to-back one-PRB and
# two-PRB sections at line rate (the testbench's one_prb run). Each depth builds a copy of
# the lane with another default depth, since the lane instances take no override. The figure
# is the writer's count of words held, which is what the full check acts on.
# Usage: scripts/sim_eb_depth.sh [--limit WORDS]   (default: one word less than the depth)
set -eu
cd "$(dirname "$0")/.."

limit=""
if [ "${1:-}" = "--limit" ]; then
  limit=$2
fi

status=0
for depth in 8 16 24; do
  build=build/verif/eb_depth/$depth
  mkdir -p "$build"
  sed "s/parameter int EB_DEPTH = 16/parameter int EB_DEPTH = $depth/" rtl/lane/ulc_lane.sv > "$build/ulc_lane.sv"
  grep -q "EB_DEPTH = $depth" "$build/ulc_lane.sv" || { echo "EB_DEPTH not found in rtl/lane/ulc_lane.sv"; exit 1; }
  sed "s|^rtl/lane/ulc_lane.sv$|$build/ulc_lane.sv|" tb/files.f > "$build/files.f"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ulc_top_tb -Mdir "$build/obj" \
    -f "$build/files.f" tb/ulc_eb_probe.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
  "$build/obj/Vulc_top_tb" +test=one_prb +period_ns=0.904224 > "$build/run.log" 2>&1 || true

  high=$(sed -n 's/^EB_HELD .* \([0-9]*\)$/\1/p' "$build/run.log" | sort -n | tail -1)
  allowed=${limit:-$((depth - 1))}
  if ! grep -q '^BENCH PASS' "$build/run.log"; then
    grep 'ERROR\|BENCH' "$build/run.log" | head -5
    echo "EB_DEPTH $depth: the one_prb run failed"
    status=1
  fi
  if [ -z "$high" ]; then
    echo "EB_DEPTH $depth: no high-water mark was printed"
    status=1
    continue
  fi
  echo "FIGURE eb_high_water_depth$depth $high"
  if [ "$high" -gt "$allowed" ]; then
    echo "EB_DEPTH $depth: high-water mark $high over the limit of $allowed"
    status=1
  fi
done
exit $status
