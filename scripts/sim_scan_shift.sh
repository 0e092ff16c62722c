#!/bin/sh
# Scan shift simulation through every chain of a level's netlist at 100 MHz, with the
# cells' functions read from the kit's Liberty files.
# Usage: scripts/sim_scan_shift.sh [LEVEL [NETLIST]]   (default: the lane's placed netlist)
set -eu
cd "$(dirname "$0")/.."

level=${1:-ulc_lane}
netlist=${2:-}
build=build/verif/scan/$level
mkdir -p "$build"
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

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

case $level in
  ulc_lane) names="core_clk rx_clk ring_clk" ;;
  *) names="" ;;
esac

# Chains from the netlist, then the shift
python3 scripts/scan_chains.py "$netlist" --models $models --names $names --harness "$build/scan_shift_tb.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir "$build/obj" -j 8 \
  "$build/scan_shift_tb.sv" "$netlist" $models > "$build/build.log" 2>&1 \
  || { grep -m5 '%Error' "$build/build.log"; echo "SCAN SHIFT FAIL: the netlist does not build"; exit 1; }
"$build/obj/Vscan_shift_tb" +verilator+rand+reset+2 > "$build/run.log" 2>&1 \
  || { tail -5 "$build/run.log"; echo "SCAN SHIFT FAIL: the simulation stopped"; exit 1; }
python3 scripts/scan_chains.py "$netlist" --models $models --names $names --check "$build/run.log"
