#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
tile=${1:-0}
shift || true
out=$root/build/tile/dev_t$tile${RPARAM:+_r$RPARAM}${BAND_SLICE:+_$BAND_SLICE}
mkdir -p "$out"

sources=$(ls "$root"/rtl/tile/*.sv)
if [ "$BAND_SLICE" = stub ]; then
    sources="$(echo "$sources" | grep -v '/band_slice.sv$') $root/tb/tile_stub/band_slice.sv"
fi

verilator --cc --exe --build -j 8 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module search_tile -GTILE="$tile" ${RPARAM:+-GR=$RPARAM} \
    -CFLAGS "-O2 -std=c++17 -I$root/model/include -DTILE_INDEX=$tile" -LDFLAGS "-pthread" \
    --Mdir "$out" -o tile_dev $sources \
    "$root/tb/tile_dev/tile_dev.cpp" "$root/model/src/image.cpp" "$root/model/src/match.cpp" \
    "$root/model/src/search.cpp" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/tile_dev" "$@"
