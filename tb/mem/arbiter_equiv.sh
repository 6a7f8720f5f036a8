#!/bin/sh
set -eu
usage="usage: arbiter_equiv.sh ARBITER_SV WORK_DIR REFERENCE_COMMIT"
revised=$(realpath "${1:?$usage}")
work=${2:?$usage}
reference=${3:?$usage}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"
cd "$work"

# Both versions are read with the parameters of mem_top. Every register keeps its name, so
# that equiv_make pairs them and the induction starts from any state the two share.
git -C "$root" show "$reference:rtl/mem/dma_arbiter.sv" > reference.sv
parameters="-G PORTS=6 -G TAG_WIDTH=6 -G WRITE_PORTS=6'b001001"

cat > equiv.ys <<SCRIPT
read_slang reference.sv --top dma_arbiter $parameters
rename dma_arbiter reference
read_slang $revised --top dma_arbiter $parameters
rename dma_arbiter revised
proc
async2sync
opt_clean
equiv_make reference revised equiv
hierarchy -top equiv
select -assert-min 1 t:\$equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT

if ! timeout 600 yosys -q -l equiv.log equiv.ys > /dev/null 2>&1; then
    grep -E "ERROR|Unproven" equiv.log | head -12 || true
    echo "dma_arbiter: $revised NOT proven equal to $reference ($work/equiv.log)"
    exit 1
fi
grep -E "Found [0-9]+ .equiv cells in equiv|are proven" equiv.log | tail -2
echo "dma_arbiter: $revised proven equal to $reference in every cycle"
