#!/bin/sh
# Usage: synth/ooc/mem_top.sh
set -eu
cd "$(dirname "$0")/../.."
out=build/mem
mkdir -p "$out"

yosys -q -l "$out/yosys.log" synth/ooc/mem_top.ys

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 178 \
  --timing-allow-fail --json "$out/mem_top.json" --report "$out/report.json" \
  -l "$out/nextpnr.log" > /dev/null 2>&1

python3 synth/ooc/mem_top.py --report "$out/report.json" --yosys-log "$out/yosys.log"
