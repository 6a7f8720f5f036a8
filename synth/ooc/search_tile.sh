#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
r=${1:-2}
variant=${2:-full}
tile=${3:-0}
out=$root/build/tile/ooc_r${r}_${variant}_tile$tile
mkdir -p "$out"
cd "$out"

sources=$(ls "$root"/rtl/tile/*.sv)
if [ "$variant" = timing ]; then
    sources="$(echo "$sources" | grep -v '/band_slice.sv$') $root/tb/tile_stub/band_slice_timing.sv"
fi
models=$(yosys-config --datdir)/ecp5
primitives="-v $models/common_sim.vh -v $models/ccu2c_sim.vh --blackboxed-module CCU2C --blackboxed-module PFUMX --blackboxed-module L6MUX21"
yosys -q -l yosys.log -p "read_slang $primitives $(echo $sources) --top search_tile -G R=$r -G TILE=$tile; script $root/synth/ooc/search_tile.ys"

status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 120 --threads 1 \
    --json search_tile.json --report report.json --log nextpnr.log -q || status=$?

grep -E "Max frequency|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:|TRELLIS_RAMW:" nextpnr.log | tail -6
exit $status
