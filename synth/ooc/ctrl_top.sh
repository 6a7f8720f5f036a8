#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/ctrl
mkdir -p "$out"

yosys -q -l "$out/yosys.log" synth/ooc/ctrl_top.ys

# ctrl runs at 50 MHz, placed and routed for a third more
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 67 \
    --pre-pack synth/ooc/ctrl_top.py \
    --json "$out/ctrl_top.json" --report "$out/ctrl_top_report.json" --log "$out/nextpnr.log" --quiet

# The last Fmax line of a clock is the routed one.
grep -E 'Total (LUT4|DFF)s|DP16KD:' "$out/nextpnr.log" | sed 's/^Info: *//'
rm -f "$out/fmax.txt"
for clock in ctrl_clk cam_clk mem_clk core_clk out_clk; do
    grep -E "Max frequency for clock +'$clock'" "$out/nextpnr.log" | tail -1 | sed 's/^Info: *//' | tee -a "$out/fmax.txt"
done
test "$(grep -c PASS "$out/fmax.txt")" -eq 5 || { echo "ctrl_top: a clock misses its target"; exit 1; }
