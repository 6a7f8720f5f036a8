#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/out
mkdir -p "$out"

# SYNTHESIS
yosys -q -l "$out/yosys.log" -s synth/ooc/out_top.ys

# PLACE AND ROUTE
# --freq only covers clocks that out_top.py does not name. The static placer can
# run without converging, so it is stopped after 20 minutes.
status=0
timeout 1200 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --freq 120 --pre-pack synth/ooc/out_top.py \
    --json "$out/out_top.json" --report "$out/report.json" --log "$out/nextpnr.log" --quiet || status=$?
if [ "$status" -eq 124 ]; then
    echo "out_top: nextpnr did not finish in 20 minutes"
    exit 1
elif [ "$status" -ne 0 ]; then
    grep -E '^ERROR' "$out/nextpnr.log" || true
    echo "out_top: nextpnr failed"
    exit 1
fi

if grep '^Warning:' "$out/nextpnr.log"; then
    echo "out_top: unexpected nextpnr warnings"
    exit 1
fi

# FIGURES
for clock in out_clk core_clk; do
    if ! grep -q "Max frequency for clock *'$clock'" "$out/nextpnr.log"; then
        echo "out_top: no timing figure for $clock"
        exit 1
    fi
    grep "Max frequency for clock *'$clock'" "$out/nextpnr.log" | tail -1
done
grep -E '^Info:\s+(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):' "$out/nextpnr.log"
grep -E '^ +[0-9]+ +(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)$' "$out/out_top_stat.txt" | sort -u
echo "out_top: pass"
