#!/bin/sh
# Scan shift simulation through every chain of a level's netlist at 100 MHz, with the
# cells' functions read from the kit's Liberty files.
# Usage: scripts/sim_scan_shift.sh [LEVEL [NETLIST]]   (default: the lane's placed netlist)
#        scripts/sim_scan_shift.sh --bad LEVEL NETLIST   (passes when a copy with one chain broken fails)
#        scripts/sim_scan_shift.sh --bad-reset NETLIST   (passes when a lane copy whose rx_clk chain
#                                                         hangs on rx_rst_n fails, since the raw
#                                                         resets change during shift)
# The raw resets change at random on every shift cycle, which is what lets the shift constraints
# take no hold on them.
set -eu
cd "$(dirname "$0")/.."

# Lane copy with one scan enable tied to rx_rst_n, which must fail on chain 1 alone
if [ "${1:-}" = --bad-reset ]; then
  bad=${SCAN_BUILD:-build/verif/scan}/ulc_lane/bad_reset
  mkdir -p "$bad"
  python3 tests/cases/scan_reset_se.py "$2" "$bad/reset_se.v" || { echo "SCAN RESET SELF TEST FAIL: no copy"; exit 1; }
  if SCAN_BUILD=$bad scripts/sim_scan_shift.sh ulc_lane "$bad/reset_se.v" > "$bad/shift.log" 2>&1; then
    echo "SCAN RESET SELF TEST FAIL: the copy passed"
    exit 1
  fi
  grep -E '^(FAIL|SCAN|resets)' "$bad/shift.log" || true
  if [ "$(grep -c '^FAIL' "$bad/shift.log")" = 1 ] && grep -q '^FAIL  chain 1 (rx_clk):' "$bad/shift.log"; then
    echo "SCAN RESET SELF TEST PASS: the lane fails on chain 1 (rx_clk) alone"
    exit 0
  fi
  echo "SCAN RESET SELF TEST FAIL: the lane should fail on chain 1 (rx_clk) alone"
  exit 1
fi

# Broken copy, which must fail on its broken chain alone
if [ "${1:-}" = --bad ]; then
  level=$2
  bad=${SCAN_BUILD:-build/verif/scan}/$level/bad
  mkdir -p "$bad"
  case $level in
    ulc_lane) broken="chain 1 (rx_clk)" ;;
    ulc_top) broken="chain 7 (rx_clk2)" ;;
    *) echo "SCAN SELF TEST FAIL: no broken copy for $level"; exit 1 ;;
  esac
  python3 tests/cases/scan_cut_link.py "$3" "$bad/broken.v" || { echo "SCAN SELF TEST FAIL: no broken copy"; exit 1; }
  if SCAN_BUILD=$bad scripts/sim_scan_shift.sh "$level" "$bad/broken.v" > "$bad/shift.log" 2>&1; then
    echo "SCAN SELF TEST FAIL: the broken copy passed"
    exit 1
  fi
  grep -E '^(FAIL|SCAN)' "$bad/shift.log" || true
  if [ "$(grep -c '^FAIL  chain' "$bad/shift.log")" = 1 ] && grep -q "^FAIL  $broken:" "$bad/shift.log"; then
    echo "SCAN SELF TEST PASS: $level fails on $broken alone"
    exit 0
  fi
  echo "SCAN SELF TEST FAIL: $level should fail on $broken alone"
  exit 1
fi

level=${1:-ulc_lane}
netlist=${2:-}
build=${SCAN_BUILD:-build/verif/scan}/$level
mkdir -p "$build"
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
start=$(date +%s)

# Placed netlist from the flow's DEF
if [ -z "$netlist" ]; then
  netlist=$build/placed.v
  lefs="$platform/lef/asap7_tech_1x_201209.lef"
  for flavour in L R SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
  done
  if [ "$level" = ulc_top ]; then
    lefs="$lefs $platform/lef/fakeram_256x128.lef build/flow/ulc_lane/abstract/ulc_lane.lef"
  fi
  {
    for lef in $lefs; do echo "read_lef $lef"; done
    echo "read_def build/flow/$level/results/asap7/$level/base/3_place.def"
    echo "write_verilog $netlist"
  } > "$build/write_netlist.tcl"
  openroad -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
    || { tail -5 "$build/write_netlist.log"; echo "SCAN SHIFT FAIL: no netlist"; exit 1; }
fi

# Cell functions from Liberty; the clock gate's latch comes from the project's model
libraries=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavour in LVT RVT SLVT; do
    libraries="$libraries read_liberty -ignore_miss_func $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* | head -1);"
  done
done
yosys -q -p "$libraries write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
  || { tail -5 "$build/cells.log"; echo "SCAN SHIFT FAIL: no cell models"; exit 1; }
models="$build/cells.v tb/models/ICGx1_ASAP7_75t_L.sv"

# Chain clocks in scan_in order; the top also needs the lane's netlist and the SRAM model
blocks=""
case $level in
  ulc_lane) names="core_clk rx_clk ring_clk" ;;
  ulc_top)
    names="core_clk rx_clk0 ring_clk core_clk rx_clk1 ring_clk core_clk rx_clk2 ring_clk core_clk rx_clk3 ring_clk core_clk ring_clk"
    blocks=${LANE_NETLIST:-build/flow/ulc_lane/results/asap7/ulc_lane/base/6_final.v}
    [ -f "$blocks" ] || { echo "SCAN SHIFT FAIL: no lane netlist $blocks"; exit 1; }
    models="$models tb/models/fakeram_256x128.sv"
    ;;
  *) echo "SCAN SHIFT FAIL: no chain clocks for $level"; exit 1 ;;
esac

# Chains from the netlist, then the shift
python3 scripts/scan_chains.py trace "$netlist" --blocks $blocks --models $models --names $names \
  --harness "$build/scan_shift_tb.sv" --summary "$build/chains.json" \
  || { echo "SCAN SHIFT FAIL: the chains were not traced"; exit 1; }
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir "$build/obj" -j 4 \
  "$build/scan_shift_tb.sv" "$netlist" $blocks $models > "$build/build.log" 2>&1 \
  || { grep -m5 '%Error' "$build/build.log"; echo "SCAN SHIFT FAIL: the netlist does not build"; exit 1; }
"$build/obj/Vscan_shift_tb" +verilator+rand+reset+2 > "$build/run.log" 2>&1 \
  || { tail -5 "$build/run.log"; echo "SCAN SHIFT FAIL: the simulation stopped"; exit 1; }
echo "$level: built and shifted in $(($(date +%s) - start)) s"
python3 scripts/scan_chains.py check "$build/chains.json" "$build/run.log"
