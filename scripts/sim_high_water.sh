#!/bin/sh
# High-water marks of the deskew pool and of every elastic buffer in the runs that must never
# slip: one link 2.7 us late with the others at +/-100 ppm (spread), and back-to-back one-PRB
# sections at line rate (one_prb). The buffer's figure is the writer's count of words held,
# which is what its full check acts on.
# Usage: scripts/sim_high_water.sh [--pool-limit WORDS] [--eb-limit WORDS]   (defaults 2048, 5)
set -eu
cd "$(dirname "$0")/.."

pool_limit=2048
eb_limit=5
while [ $# -gt 0 ]; do
  case $1 in
    --pool-limit) pool_limit=$2; shift 2 ;;
    --eb-limit) eb_limit=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

build=build/verif/high_water
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
  --top-module ulc_top_tb -Mdir "$build/obj" -f tb/files.f tb/ulc_eb_probe.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

status=0
for run in spread one_prb; do
  "$build/obj/Vulc_top_tb" "+test=$run" +period_ns=0.904224 > "$build/$run.log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$build/$run.log"; then
    grep -m3 'ERROR\|Error\|BENCH FAIL' "$build/$run.log" || true
    echo "$run: the run failed"
    status=1
  fi
  pool=$(sed -n 's/^FIGURE pool_high_water \([0-9]*\)$/\1/p' "$build/$run.log" | tail -1)
  held=$(sed -n 's/^EB_HELD .* \([0-9]*\)$/\1/p' "$build/$run.log" | sort -n | tail -1)
  if [ -z "$pool" ] || [ -z "$held" ]; then
    echo "$run: no high-water mark was printed"
    status=1
    continue
  fi
  echo "FIGURE pool_high_water_$run $pool"
  echo "FIGURE eb_high_water_$run $held"
  if [ "$pool" -gt "$pool_limit" ]; then
    echo "$run: pool high-water mark $pool words, over the limit of $pool_limit"
    status=1
  fi
  if [ "$held" -gt "$eb_limit" ]; then
    echo "$run: elastic buffer high-water mark $held words, over the limit of $eb_limit"
    status=1
  fi
done
exit $status
