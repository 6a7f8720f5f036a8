#!/bin/sh
# synth/ooc/cost_lane.sh [lane source], default rtl/tile/cost_lane.sv
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
lane=$(cd "$(dirname "${1:-$root/rtl/tile/cost_lane.sv}")" && pwd)/$(basename "${1:-cost_lane.sv}")
out=$root/build/lane-area/ooc
models=$(yosys-config --datdir)/ecp5
mkdir -p "$out"
cd "$out"

# EQUIVALENCE OF THE PLAIN AND CCU2C VERSIONS
yosys -q -l equiv.log -p "
  read_slang -U SYNTHESIS $lane --top cost_lane; rename cost_lane plain
  read_slang -v $models/common_sim.vh -v $models/ccu2c_sim.vh $lane --top cost_lane; rename cost_lane mapped
  setattr -mod -unset top plain mapped; proc; flatten plain mapped; opt_clean
  equiv_make plain mapped equiv; hierarchy -top equiv
  equiv_simple; equiv_induct; equiv_status -assert" > /dev/null 2>&1 || {
  grep -E "ERROR|unproven" equiv.log; echo "equivalence NOT proven"; exit 1; }
grep -E "Of those cells" equiv.log | tail -1
echo "plain and CCU2C versions proven equal"

# LANE ALONE
yosys -q -l yosys.log -p "
  read_slang -v $models/common_sim.vh -v $models/ccu2c_sim.vh --blackboxed-module CCU2C $lane --top cost_lane
  synth_ecp5 -top cost_lane -json cost_lane.json
  tee -q -o stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 150 \
  --json cost_lane.json --report report.json --log nextpnr.log -q
grep -E "TRELLIS_COMB:|TRELLIS_FF:" nextpnr.log
grep "Max frequency" nextpnr.log | tail -1

# LANE BEHIND INPUT REGISTERS
# Out of context the input ports are not timed, so the first stage is measured again with
# every input registered. The 432 wrapper registers are part of the FF count of this run.
cat > registered_lane.sv <<'WRAP'
module registered_lane (
    input  logic         clk,
    input  logic [215:0] reference_in,
    input  logic [215:0] current_in,
    output logic [7:0]   cost
);
    logic [215:0] reference, current;
    always_ff @(posedge clk) {reference, current} <= {reference_in, current_in};
    cost_lane lane (.clk(clk), .reference(reference), .current(current), .cost(cost));
endmodule
WRAP
yosys -q -l registered_yosys.log -p "
  read_slang -v $models/common_sim.vh -v $models/ccu2c_sim.vh --blackboxed-module CCU2C $lane registered_lane.sv --top registered_lane
  synth_ecp5 -top registered_lane -json registered_lane.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 150 \
  --json registered_lane.json --report registered_report.json --log registered_nextpnr.log -q
echo "with registered inputs:"
grep "Max frequency" registered_nextpnr.log | tail -1
