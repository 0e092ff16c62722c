#!/bin/sh
# Runs header_claim_pair with the claim probe bound to the deskew pool, which the sign-off bench
# may not do. Passes when the run passes and the probe saw two header claims meet at the head
# during a reservation. --bad runs header_claim_pair_apart (lane 3 two link words behind lane 1)
# and passes only when that run fails on the probe's count alone.
# Usage: scripts/sim_claim_pair.sh [--bad]
set -eu
cd "$(dirname "$0")/.."

bad=""
if [ "${1:-}" = "--bad" ]; then
  bad=1
fi

build=build/verif/claim_pair
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
  --top-module ulc_top_tb -Mdir "$build/obj" -f tb/files.f tb/ulc_pool_claim_probe.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
binary=$(pwd)/$build/obj/Vulc_top_tb
count_line='^header claim pairs during a reservation: '

# The bench reads its case from tests/cases below the folder it runs in
if [ -n "$bad" ]; then
  run=header_claim_pair_apart
  rm -rf "$build/bad"
  mkdir -p "$build/bad"
  python3 -m model.gen_cases --bad --out "$build/bad/tests/cases" > "$build/bad/gen.log" 2>&1 \
    || { cat "$build/bad/gen.log"; exit 1; }
  (cd "$build/bad" && "$binary" "+test=$run" +period_ns=0.904224 > "$run.log" 2>&1) || true
  log=$build/bad/$run.log
  grep 'CLAIM_PAIR\|ERROR\|BENCH' "$log" | head -8
  if grep -q '^BENCH PASS' "$log"; then
    echo "CLAIM PAIR SELF TEST FAIL: $run passed"
    exit 1
  fi
  if [ "$(grep -c 'ERROR' "$log")" != 1 ] || ! grep -q "ERROR header claim pairs during a reservation: 0 seen" "$log"; then
    echo "CLAIM PAIR SELF TEST FAIL: $run failed for another reason"
    exit 1
  fi
  echo "CLAIM PAIR SELF TEST PASS: $run fails on the probe's count alone"
  exit 0
fi

run=header_claim_pair
"$binary" "+test=$run" +period_ns=0.904224 > "$build/$run.log" 2>&1 || true
log=$build/$run.log
grep 'CLAIM_PAIR\|ERROR\|BENCH' "$log" | head -8
if ! grep -q "$count_line" "$log"; then
  echo "CLAIM PAIR FAIL: the run printed no count of claim pairs"
  exit 1
fi
if ! grep -q '^BENCH PASS' "$log"; then
  echo "CLAIM PAIR FAIL: $run failed"
  exit 1
fi
pairs=$(sed -n "s/${count_line}\([0-9]*\) seen.*/\1/p" "$log")
echo "FIGURE claim_pairs_reserved $pairs"
echo "CLAIM PAIR PASS"
