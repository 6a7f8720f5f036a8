#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

rtl=${BAND_RTL_DIR:-rtl/tile}
out=${BAND_OUT:-build/band}/tb
seed=${1:-1}
mkdir -p "$out"

if ! verilator --binary -Wall -Wno-fatal -Wno-BLKSEQ --timescale 1ns/1ps --build-jobs 8 -Mdir "$out" -o band_tb \
    --top-module band_tb "$rtl/band_ram.sv" "$rtl/band_pick9.sv" "$rtl/band_pick5.sv" \
    "$rtl/band_slice.sv" tb/band/band_tb.sv \
    > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$out/band_tb" +verilator+quiet "+seed=$seed" > "$out/sim.log" 2>&1
status=$?
grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
case "$summary" in
  *" 0 failed") [ "$status" -eq 0 ] || exit 1 ;;
  *) exit 1 ;;
esac
