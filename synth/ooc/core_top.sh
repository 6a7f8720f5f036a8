#!/bin/sh
# Usage: synth/ooc/core_top.sh [full|units]
# "units" replaces the search tiles by tb/core/search_tile_stub.sv to time the core units alone.
set -eu
cd "$(dirname "$0")/../.."
variant=${1:-full}
out=build/core/ooc_$variant
mkdir -p "$out"
rm -f "$out/report.json" "$out/pack.log" "$out/nextpnr.log"

core="rtl/core/core_pkg.sv rtl/core/core_fifo.sv rtl/core/core_sequencer.sv rtl/core/ref_census.sv
  rtl/core/segment_reader.sv rtl/core/vector_unpacker.sv rtl/core/flow_writer.sv rtl/core/search_abort_count.sv rtl/core/core_top.sv
  rtl/common/reset_copy.sv rtl/common/stream_skid.sv"
case "$variant" in
  full)  tiles=$(ls rtl/tile/*.sv) ;;
  units) tiles=tb/core/search_tile_stub.sv ;;
  *)     echo "variant must be full or units" >&2; exit 2 ;;
esac

yosys -q -l "$out/yosys.log" -p "read_verilog -lib +/lattice/cells_sim_ecp5.v
  read_slang $(echo $core $tiles) --top core_top
  synth_ecp5 -top core_top -json $out/core_top.json
  tee -q -o $out/stat.txt stat"

device="--85k --package CABGA381 --speed 8 --out-of-context"

# Placement is skipped when the packed design does not fit, because the placer then runs for hours.
nextpnr-ecp5 $device --json "$out/core_top.json" --pack-only -l "$out/pack.log" > /dev/null 2>&1 || true
if python3 synth/ooc/core_top.py "$out" --fits-only > /dev/null; then
  nextpnr-ecp5 $device --placer static --freq 120 --timing-allow-fail --json "$out/core_top.json" \
    --report "$out/report.json" -l "$out/nextpnr.log" > /dev/null 2>&1 || true
fi

python3 synth/ooc/core_top.py "$out" --fmax 120
