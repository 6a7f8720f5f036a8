#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."
out=${BAND_OUT:-build/band}
mkdir -p "$out"

yosys -q -l "$out/equiv.log" synth/ooc/band_pick_equiv.ys > /dev/null 2>&1 || {
  grep -E "ERROR|FAIL" "$out/equiv.log"; exit 1; }
echo "window muxes proven equal to their plain versions"

yosys -q -l "$out/yosys.log" -p "script synth/ooc/band_slice.ys; write_json $out/band_slice.json" \
  > /dev/null 2>&1 || {
  grep -E "ERROR|error" "$out/yosys.log"; exit 1; }

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 120 \
  --timing-allow-fail --json "$out/band_slice.json" --report "$out/report.json" \
  -l "$out/nextpnr.log" > /dev/null 2>&1

python3 synth/ooc/check_ooc.py --report "$out/report.json" --yosys-log "$out/yosys.log" \
  --netlist "$out/band_slice.json" --clock core_clk --fmax 120 --memories 15 --bram-per-memory 2
