#!/bin/sh
# No-slip runs: the sustained workload at line rate with every link at +100 or -100 ppm, the
# links aligned or link 3 2.7 us late, and every status counter read back over the ring.
# Usage: scripts/sim_no_slip.sh [--eb-limit WORDS] [--pool-limit WORDS]   (defaults 5, 2048)
#        scripts/sim_no_slip.sh --bad   (passes when a lane copy with EB_DEPTH 3 and a log
#                                        without the LOST_PRBS read both fail)
set -eu
cd "$(dirname "$0")/.."

build=build/noslip
runs="no_slip_split no_slip_split_spread no_slip_fast no_slip_fast_spread no_slip_slow no_slip_slow_spread"
eb_limit=5
pool_limit=2048
bad=""
while [ $# -gt 0 ]; do
  case $1 in
    --eb-limit) eb_limit=$2; shift 2 ;;
    --pool-limit) pool_limit=$2; shift 2 ;;
    --bad) bad=1; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

bench() {
  mkdir -p "$1"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique \
    --x-assign unique --top-module ulc_top_tb -Mdir "$1/obj" -f "$2" tb/ulc_eb_probe.sv tb/ulc_ring_probe.sv \
    > "$1/build.log" 2>&1 || { tail -20 "$1/build.log"; echo "NO SLIP FAIL: the bench does not build"; exit 1; }
}

# Drift of the case's links: its word count times the spread of the rx periods
drift() {
  awk '
    function hex(text,   i, value) {
      value = 0
      text = tolower(text)
      for (i = 1; i <= length(text); i++)
        value = value * 16 + index("0123456789abcdef", substr(text, i, 1)) - 1
      return value
    }
    FILENAME ~ /script/ && substr($0, 1, 2) == "02" {
      period = hex(substr($0, 5, 12)) / 1e6
      if (slow == "" || period > slow) slow = period
      if (fast == "" || period < fast) fast = period
    }
    FILENAME ~ /link0/ && length($0) == 16 { words++ }
    FILENAME ~ /link0/ && length($0) == 19 && substr($0, 1, 1) == "0" { words++ }
    FILENAME ~ /link0/ && length($0) == 19 && substr($0, 1, 1) == "1" { words += hex(substr($0, 4, 16)) }
    END {
      if (words == 0 || slow == "") { print "none"; exit }
      printf "%.2f %.2f\n", (words - 1) * (slow - fast), (words - 1) * (slow - fast) / slow
    }' "tests/cases/$1.script.hex" "tests/cases/$1.link0.hex"
}

# One run's figures from its log: FIGURE and COUNT lines, a table row, and a FAIL line for every
# count that is not zero, every read that is missing and every mark over its limit
check_run() {
  awk -v name="$1" -v drift="$3" -v eb_limit="$eb_limit" -v pool_limit="$pool_limit" '
    function hex(text,   i, value) {
      value = 0
      text = tolower(text)
      for (i = 1; i <= length(text); i++)
        value = value * 16 + index("0123456789abcdef", substr(text, i, 1)) - 1
      return value
    }
    function counter(node, address,   low, high) {
      low = sprintf("%d %02x", node, address)
      high = sprintf("%d %02x", node, address + 1)
      if (!(low in reads) || !(high in reads)) {
        printf "FAIL  %s: no read of node %d address %02x\n", name, node, address
        failed = 1
        return 0
      }
      return reads[low] + 256 * reads[high]
    }
    function zero(label, value) {
      printf "COUNT %s_%s %d\n", name, label, value
      if (value != 0) {
        printf "FAIL  %s: %s is %d\n", name, label, value
        failed = 1
      }
    }
    /^case / { expected = $3 }
    /^RING_READ / { reads[$3 " " $5] = hex($7) }
    /^EB_HELD / { match($2, /u_lane[0-3]/); held[substr($2, RSTART + 6, 1)] = $3 }
    / frames, .* PRBs, / { seen_frames = $1; seen_prbs = $3; not_seen = $9; sent_lost = $14 }
    /^BENCH PASS/ { passed = 1 }
    /^END_TIME_NS / { end_ns = $2 }
    END {
      lane_names["82"] = "fcs_errors"; lane_names["84"] = "frames_dropped"; lane_names["88"] = "sections_truncated"
      lane_names["8a"] = "eb_overflows"; lane_names["8e"] = "sections_skipped"; lane_names["90"] = "sample_drops"
      drops = repeats = losses = 0
      marks = ""
      for (lane = 0; lane < 4; lane++) {
        for (address = 128; address <= 144; address += 2) {
          value = counter(lane, address)
          label = sprintf("%02x", address)
          if (label in lane_names) {
            zero(lane_names[label] "_lane" lane, value)
            if (label == "82" || label == "88") repeats += value
            else drops += value
          }
        }
        register = counter(lane, 140)
        printf "FIGURE %s_eb_high_water_lane%d %d\n", name, lane, register
        if (!(lane in held)) {
          printf "FAIL  %s: no writer count of lane %d\n", name, lane
          failed = 1
        } else
          printf "FIGURE %s_eb_held_lane%d %d\n", name, lane, held[lane]
        if (register > eb_limit || held[lane] > eb_limit) {
          printf "FAIL  %s: elastic buffer %d holds %d words (register %d), over %d\n", name, lane, held[lane],
            register, eb_limit
          failed = 1
        }
        marks = marks (lane ? " " : "") register "/" held[lane]
      }
      for (lane = 0; lane < 4; lane++) {
        value = counter(4, 132 + 2 * lane)
        zero("section_drops_lane" lane, value)
        drops += value
      }
      value = counter(4, 140)
      zero("late_drops", value)
      drops += value
      value = counter(4, 142)
      zero("lost_prbs", value)
      losses += value
      pool = counter(4, 144)
      printf "FIGURE %s_pool_high_water %d\n", name, pool
      if (pool > pool_limit) {
        printf "FAIL  %s: pool high-water mark %d words, over %d\n", name, pool, pool_limit
        failed = 1
      }
      if (seen_frames == "" || expected == "") {
        printf "FAIL  %s: no frame count from the bench\n", name
        failed = 1
      } else {
        zero("prbs_sent_over_seen", counter(4, 128) - seen_prbs)
        zero("sections_sent_over_expected", counter(4, 130) - expected)
        zero("frames_not_seen", not_seen)
        zero("prbs_sent_as_lost", sent_lost)
        repeats += counter(4, 128) - seen_prbs + counter(4, 130) - expected
        losses += not_seen + sent_lost
      }
      if (!passed) {
        printf "FAIL  %s: the bench did not pass\n", name
        failed = 1
      }
      if (end_ns == "" || drift == "none") {
        printf "FAIL  %s: no simulated time or drift\n", name
        failed = 1
      }
      split(drift, parts, " ")
      printf "ROW   %-22s %5.1f us   %5.2f ns (%4.2f words)   %s    %4d of 2048 words  %d/%d/%d\n", name,
        end_ns / 1000, parts[1], parts[2], marks, pool, drops, repeats, losses
      exit failed
    }' "$2"
}

# Self test: a lane copy whose buffer is only as deep as the writer's high-water mark, so that
# its full check is reached, and a good log with one counter read taken out
if [ -n "$bad" ]; then
  copy=$build/bad
  mkdir -p "$copy"
  sed "s/parameter int EB_DEPTH = 16/parameter int EB_DEPTH = 3/" rtl/lane/ulc_lane.sv > "$copy/ulc_lane.sv"
  grep -q "EB_DEPTH = 3" "$copy/ulc_lane.sv" || { echo "NO SLIP SELF TEST FAIL: EB_DEPTH not found"; exit 1; }
  sed "s|^rtl/lane/ulc_lane.sv$|$copy/ulc_lane.sv|" tb/files.f > "$copy/files.f"
  bench "$build/good" tb/files.f
  bench "$copy" "$copy/files.f"
  run=no_slip_fast
  "$build/good/obj/Vulc_top_tb" "+test=$run" +period_ns=0.904224 > "$build/good/$run.log" 2>&1 || true
  "$copy/obj/Vulc_top_tb" "+test=$run" +period_ns=0.904224 > "$copy/$run.log" 2>&1 || true
  grep -v '^RING_READ node 4 address 8e ' "$build/good/$run.log" > "$build/good/$run.no_lost_prbs.log"

  status=0
  check_run $run "$build/good/$run.log" "$(drift $run)" > "$build/good/check.log" \
    || { grep '^FAIL' "$build/good/check.log"; echo "NO SLIP SELF TEST FAIL: the good run failed"; status=1; }
  if check_run $run "$build/good/$run.no_lost_prbs.log" "$(drift $run)" > "$build/good/missing.log"; then
    echo "NO SLIP SELF TEST FAIL: a log without the LOST_PRBS read passed"
    status=1
  elif ! grep -q '^FAIL  .*no read of node 4 address 8e' "$build/good/missing.log"; then
    echo "NO SLIP SELF TEST FAIL: a log without the LOST_PRBS read failed for another reason"
    status=1
  fi
  if check_run $run "$copy/$run.log" "$(drift $run)" > "$copy/check.log"; then
    echo "NO SLIP SELF TEST FAIL: EB_DEPTH 3 passed"
    status=1
  elif ! grep -q '^FAIL  .*eb_overflows_lane[0-3] is [1-9]' "$copy/check.log"; then
    echo "NO SLIP SELF TEST FAIL: EB_DEPTH 3 failed without an overflow count"
    status=1
  fi
  grep '^FAIL' "$build/good/missing.log" "$copy/check.log" | head -8
  [ $status = 0 ] && echo "NO SLIP SELF TEST PASS: EB_DEPTH 3 fails on its overflow counts, a missing read fails"
  exit $status
fi

bench "$build" tb/files.f
start=$(date +%s)

# Three runs at a time
set -- $runs
while [ $# -gt 0 ]; do
  for run in $1 ${2:-} ${3:-}; do
    "$build/obj/Vulc_top_tb" "+test=$run" +period_ns=0.904224 > "$build/$run.log" 2>&1 &
  done
  wait
  shift $(($# < 3 ? $# : 3))
done

status=0
for run in $runs; do
  check_run $run "$build/$run.log" "$(drift $run)" > "$build/$run.check" || status=1
  grep -v '^ROW\|^COUNT' "$build/$run.check"
done
echo "run                    simulated  drift between links          EB words, register/writer  pool              drops/repeats/losses"
for run in $runs; do
  grep '^ROW' "$build/$run.check" | cut -c7-
done
echo "six runs in $(($(date +%s) - start)) s after the build"
if [ $status = 0 ]; then
  echo "NO SLIP PASS"
else
  echo "NO SLIP FAIL"
fi
exit $status
