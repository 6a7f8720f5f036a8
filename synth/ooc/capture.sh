#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/cam
mkdir -p "$out"

yosys -q -l "$out/yosys.log" synth/ooc/capture.ys

# cam runs at 48 MHz, placed and routed for a third more
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 64 \
    --json "$out/capture.json" --report "$out/capture_report.json" --log "$out/nextpnr.log" --quiet

# The last Fmax line of a clock is the routed one.
grep -E 'Total (LUT4|DFF)s|DP16KD:' "$out/nextpnr.log" | sed 's/^Info: *//'
grep -E "Max frequency for clock +'cam_clk'" "$out/nextpnr.log" | tail -1 | sed 's/^Info: *//' | tee "$out/fmax.txt"
grep -q PASS "$out/fmax.txt" || { echo "capture: cam_clk misses 64 MHz"; exit 1; }
