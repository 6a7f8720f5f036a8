#!/bin/sh
set -eu
rtl=$(cd "${1:?usage: census_equiv.sh RTL_DIR WORK_DIR}" && pwd)
work=${2:?usage: census_equiv.sh RTL_DIR WORK_DIR}
models=$(yosys-config --datdir)/ecp5
mkdir -p "$work"
cd "$work"

sources=$(ls "$rtl"/*.sv | tr '\n' ' ')
others="--blackboxed-module band_slice --blackboxed-module cost_lane --blackboxed-module tile_ram --blackboxed-module tile_lutram"

# The tile is read as synthesis reads it, with the ECP5 cell models in place of the CCU2C primitives. The cone of
# census_raw must hold the carry logic and none of the plain compares, so that the proof cannot pass on a
# census_raw that is the plain compare itself.
cat > census_equiv.ys <<SCRIPT
read_slang -D SYNTHESIS -v $models/common_sim.vh -v $models/ccu2c_sim.vh $sources --top search_tile $others
hierarchy -top search_tile
proc
select -assert-none w:census_raw %cie* t:\$lt %i
select -assert-min 24 w:census_raw %cie* t:\$xor %i
select -set cone w:census_raw w:census_plain %u %cie*
sat -verify -prove census_raw census_plain -show census_window -show census_raw -show census_plain @cone
SCRIPT

if ! yosys -q -l equiv.log census_equiv.ys > /dev/null 2>&1; then
    grep -E "ERROR|FAIL|failed|\\\\census_(window|raw|plain) " equiv.log | head -20
    echo "census compares: carry form NOT proven equal to the plain compare ($work/equiv.log)"
    exit 1
fi
grep -E "Imported|SAT proof finished" equiv.log | tail -2
echo "census compares: carry form proven equal to the plain compare"
