#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/pinring
rm -rf "$out"
mkdir -p "$out"

# SYNTHESIS
primitives=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/yosys.log" -p "
    read_verilog -lib +/ecp5/cells_sim.v
    read_slang --empty-blackboxes $primitives tests/pinring/pinring_top.sv --top pinring_top
    synth_ecp5 -top pinring_top -json $out/pinring.json"

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json "$out/pinring.json" --lpf constraints/flow.lpf \
    --textcfg "$out/pinring.config" --write "$out/routed.json" --report "$out/report.json" \
    --log "$out/nextpnr.log" --quiet

# Trellis cannot set DRIVE on 1.8 V pins, so that warning is expected. Any other warning fails the run.
if grep '^Warning:' "$out/nextpnr.log" | grep -vF 'Trellis limitation: DRIVE can only be set on 3V3 IO pins.'; then
    echo "pin ring: unexpected nextpnr warnings"
    exit 1
fi

# I/O CELLS
python3 tests/pinring/check_io_cells.py \
    --routed "$out/routed.json" --report "$out/report.json" --lpf constraints/flow.lpf

# BITSTREAM
ecppack --compress "$out/pinring.config" "$out/pinring.bit"

echo "pin ring: pass"
