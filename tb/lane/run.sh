#!/bin/sh
# tb/lane/run.sh [seed]: the plain lane under Verilator, the CCU2C lane under Icarus
set -u
cd "$(dirname "$0")/../.."

rtl=${LANE_RTL:-rtl/tile/cost_lane.sv}
out=build/lane/tb
seed=${1:-1}
models=$(yosys-config --datdir)/ecp5
mkdir -p "$out"
status=0

check() {
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$2" | tail -n 1)
  if [ -z "$summary" ]; then
    tail -n 5 "$2"
    echo "$1: 0 passed, 1 failed"
    status=1
    return
  fi
  echo "$1: $summary"
  case "$summary" in
    *" 0 failed") [ "$3" -eq 0 ] || status=1 ;;
    *) status=1 ;;
  esac
}

if verilator --binary -Wall -Wno-fatal --timescale 1ns/1ps --build-jobs 8 -Mdir "$out/plain" -o lane_tb \
    --top-module cost_lane_tb "$rtl" tb/lane/cost_lane_tb.sv > "$out/plain_build.log" 2>&1; then
  "$out/plain/lane_tb" "+seed=$seed" > "$out/plain.log" 2>&1
  check plain "$out/plain.log" $?
else
  cat "$out/plain_build.log"
  echo "plain: 0 passed, 1 failed"
  status=1
fi

printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > "$out/ecp5_cells.v"
if iverilog -g2012 -DSYNTHESIS -I "$models" -o "$out/mapped.vvp" -s cost_lane_tb \
    "$rtl" tb/lane/cost_lane_tb.sv "$out/ecp5_cells.v" > "$out/mapped_build.log" 2>&1; then
  vvp -n "$out/mapped.vvp" "+seed=$seed" +short +random=4000 > "$out/mapped.log" 2>&1
  check mapped "$out/mapped.log" $?
else
  cat "$out/mapped_build.log"
  echo "mapped: 0 passed, 1 failed"
  status=1
fi

if [ "$status" -eq 0 ]; then echo "cost lane testbench passed"; else echo "cost lane testbench FAILED"; fi
exit $status
