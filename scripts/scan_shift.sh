#!/bin/bash
# Scan shift simulation of an mwd database: scripts/scan_shift.sh DATABASE FOLDER [CASE]
set -o pipefail

database=$1
folder=$2
case_file=${3:-}
simulator=${MWD_SCAN_SIMULATOR:-verilator}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
if [ -z "$database" ] || [ -z "$folder" ]; then
  echo "scan_shift: FAIL usage: scripts/scan_shift.sh DATABASE FOLDER [CASE]"
  exit 1
fi
mkdir -p "$folder"
rm -f "$folder/scan_shift.log"

# netlist and chain table
start=$SECONDS
MWD_DB=$database MWD_SCAN_DIR=$folder MWD_SCAN_CASE=$case_file \
  openroad -no_init -exit scripts/scan_netlist.tcl > "$folder/scan_netlist.log" 2>&1
status=$?
grep -E '^(case|FAIL|scan_netlist)' "$folder/scan_netlist.log"
if [ $status -ne 0 ]; then
  echo "scan_shift: FAIL the chain trace did not pass, see $folder/scan_netlist.log"
  exit 1
fi

# cell models
if ! MWD_SCAN_DIR=$folder yosys -q -l "$folder/cell_models.log" -c tests/scan/cell_models.tcl > /dev/null; then
  echo "scan_shift: FAIL no cell models, see $folder/cell_models.log"
  exit 1
fi

# build
sources="tests/scan/mwd_scan_tb.sv tests/scan/asap7_icg.sv $folder/asap7_cells.v tb/macros/fakeram_256x64.sv
  tb/macros/fakeram7_256x32.sv tb/macros/fakeram7_64x28.sv $folder/mwd.v"
case $simulator in
  verilator)
    # Verilator is two-state, so unknown power-up values are drawn at random instead. The C++ is
    # compiled without optimization, which takes 30 s instead of 4 minutes and still shifts in well
    # under a second.
    rm -rf "$folder/obj"
    verilator --binary --timing -j 3 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
      --top-module mwd_scan_tb -Mdir "$folder/obj" -o mwd_scan_tb -MAKEFLAGS OPT_FAST=-O0 $sources \
      > "$folder/build.log" 2>&1
    status=$?
    run="$folder/obj/mwd_scan_tb +verilator+rand+reset+2 +verilator+seed+${MWD_SCAN_SEED:-1}"
    ;;
  icarus)
    iverilog -g2012 -s mwd_scan_tb -o "$folder/mwd_scan_tb.vvp" $sources > "$folder/build.log" 2>&1
    status=$?
    run="vvp -n $folder/mwd_scan_tb.vvp"
    ;;
  *)
    echo "scan_shift: FAIL no simulator $simulator"
    exit 1
    ;;
esac
if [ $status -ne 0 ]; then
  echo "scan_shift: FAIL the $simulator build failed, see $folder/build.log"
  exit 1
fi
built=$SECONDS

# shift
timeout 1200 $run +chains="$folder/scan_chains.csv" > "$folder/scan_shift.log" 2>&1
status=$?
grep -E '^(chain|scan_shift)' "$folder/scan_shift.log"
if [ $status -eq 124 ]; then
  echo "scan_shift: FAIL time-out after 1200 s"
  exit 1
fi
echo "scan_shift: $simulator, netlist and build $((built - start)) s, shift $((SECONDS - built)) s"
if [ $status -ne 0 ] || ! grep -q '^scan_shift: PASS' "$folder/scan_shift.log"; then
  grep -q '^scan_shift: FAIL' "$folder/scan_shift.log" || echo "scan_shift: FAIL the simulation stopped with status $status and no verdict"
  exit 1
fi
