# Place and route of the timing steps

The mend of runs/rtl-mend-1.md cost timing: on its layout (runs/pnr-9.md, RTL of a27cbe5) seed 4 missed core_clk and mem_clk, seed 2 missed mem_clk with 125.16 MHz, and the committed seed met mem_clk by 0.001 ns, where release 1.0 had met every clock on seeds 1, 3 and 4 and reached 129.32 MHz on seed 2's mem_clk. Two runs followed, each with every fix that the reports of the run before could justify. Both use the flow of runs/pnr-9.md: `make -j4 pnr` in a clean clone with an empty build/, static placement with the floorplan, then router1 with the five clocks given back before routing, on the 85k part, CABGA381, speed grade 8, every clock at the specification's frequency and no allow option.

| Clock | Required | Q1 | Q2 | Q3 | Q4 | S1 | S2 | S3 | S4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 90.00 | 93.78 | 97.76 | 94.92 | **89.29** | 92.31 | 100.48 | **86.09** | 94.84 |
| mem_clk | 133.33 | 133.35 | **125.16** | 153.63 | **119.09** | 157.48 | 154.63 | 157.80 | 166.00 |
| ctrl_clk | 50.00 | 115.51 | 112.20 | 114.40 | 118.37 | 116.46 | 113.97 | 111.63 | 111.22 |
| OSC_48M (out) | 48.00 | 92.20 | 90.30 | 91.82 | 90.84 | 91.84 | 94.16 | 89.93 | 97.74 |
| CAM_PCLK | 48.00 | 78.27 | 77.41 | 80.28 | 83.18 | 88.72 | 78.88 | 84.40 | 76.56 |

Q is the layout of a27cbe5 and S that of 2e04e4b, in MHz. On S every clock is met on the committed seed 1 and on seeds 2 and 4, so the rule of the requirements holds. mem_clk rises on every seed, by 3 to 39%, to 154.63 MHz or more, so seed 2 passes the 129.32 MHz of release 1.0 with room. Seed 3 misses core_clk on a search tile's path, so the aim of meeting every clock on seeds 1, 3 and 4, as release 1.0 did, is not reached, and core_clk on seed 1 is 1.5 MHz lower than on Q1.

```
seed-3       core_clk      90.00 MHz     86.09 MHz  MISSED
build/pnr/seed-3/report.json: core_clk reaches 86.09 MHz against 90.00 MHz (not needed: seed 1 and seed 2, 4 meet every clock)
flow check: 0 errors
```

## Run R: abort count in core, pyramid stage and region (c11e2c2)

The first step removed the two causes that runs/pnr-9.md traced. The search abort count moved out of ctrl into core, beside the sequencer (`search_abort_count`), because its mark is a core_clk register fed from the sequencer's logic and pulled the sequencer toward ctrl. The pyramid FIFO's entries pass a two-entry register stage before the port logic, and `synth/floorplan.py` keeps the pyramid port with its FIFO and block RAM in a region beside the SDRAM controller (x 48 to 92, y 2 to 30, with the block RAM row at y 22), so that the long wires from capture run on CAM_PCLK.

| Clock | Required | R1 | R2 | R3 | R4 |
|---|---|---|---|---|---|
| core_clk | 90.00 | **79.11** | 94.51 | 95.21 | 97.72 |
| mem_clk | 133.33 | 138.31 | **129.28** | 136.72 | **112.59** |
| ctrl_clk | 50.00 | 113.22 | 114.19 | 111.89 | 116.33 |
| OSC_48M (out) | 48.00 | 97.13 | 95.01 | 90.57 | 101.56 |
| CAM_PCLK | 48.00 | 86.79 | 82.39 | 78.67 | 79.94 |

Both traced paths are gone on every seed: no seed is limited by the sequencer's level or by the pyramid FIFO's output. The run still failed, on two other paths that the reports name:

```
R1 core  memory.reference_port.stream.rd_data -> (59,39) open[number] -> (90,65) output_load -> rd_data CE   1.51 ns logic, 11.13 ns routing
R2 core  memory.reference_port.stream.rd_data -> ... -> stream.storage CEB                                  1.95 ns logic, 8.63 ns routing
R2 mem   memory.gen_reset[5].mem_reset_copy (106,53) -> (54,6) pyramid_port stage ready -> storage CEB      1.19 ns logic, 6.54 ns routing
R4 mem   memory.gen_reset[5].mem_reset_copy (98,78) -> (66,4) -> pyramid_port.stream.rd_data CE             0.94 ns logic, 7.95 ns routing
```

- A read port pops an entry that belongs to no open descriptor without waiting for the client, so the pop depends on the descriptor number in the entry, and that number comes from the FIFO's output register. On R1 the FIFO output, the number lookup and the FIFO's output enable were placed 53 columns apart.
- The memory unit was meant to take its reset from seven copies, one per port. The netlist holds one: the keep attribute sat on the variable of `reset_copy`, and synthesis merged the seven equal flip-flops. The one copy drove every port and was placed in the lower half, away from the pyramid port at the top edge. A two-copy test design confirmed the merge and that a keep on the process stops it.

R3 and R4 are limited on core_clk by a search tile's band slot logic (10.5 ns, 71% routing), a path inside the tile's quadrant. On all four seeds every crossing pair, every Gray pointer and hold pass (same tile +0.057, same quadrant +0.084 to +0.097, across quadrants +0.100 to +0.107 ns). Router1 took 3,583 to 5,138 s. A second clone built seed 1 alone and gave the same bitstream (sha256 dcaa734b...bd73f).

## Run S: read port stage and unmerged reset copies (2e04e4b)

The second step took both causes out. Each DMA read port passes its entries through a register stage before the client logic, so that the pop decision and the FIFO's output enable meet only at a register (`stream_skid` gained a synchronous flush, which empties the stage while the read side is inactive, and the stage's output is held off in that cycle as the FIFO's own is). `reset_copy` carries the keep attribute on its process, so the memory unit has its seven reset copies again, and the pyramid port's copy joins the port's floorplan region. Both changes leave every word and cycle count of the full-size runs as they were on a27cbe5 (runs/signoff-timing-1.md).

```
S1 core  core.gen_tile[2].u_tile.level2[0] -> u_band.f1_slot_below carry chain      2.70 ns logic, 8.13 ns routing
S3 core  core.gen_tile[1].u_tile.tmp_col -> u_tmp_unpack.pop -> tmp_free LSR (120,23)  2.79 ns logic, 8.82 ns routing
S1 mem   memory.flow_port.req_valid logic, local                                    1.87 ns logic, 4.48 ns routing
S3 mem   memory.coarse_port.walker.row_left -> burst_tag                             2.22 ns logic, 4.12 ns routing
S2 core  core.gen_tile[2].u_tile.level2[0] -> u_band.f1_slot_below carry chain      2.87 ns logic, 7.09 ns routing
S2 mem   memory.coarse_port.walker.row_left -> burst_tag                             2.33 ns logic, 4.14 ns routing
```

No seed is limited by a read port loop, a reset copy or the pyramid port any more. core_clk on S1 and S3 is limited inside a search tile: the band slot arithmetic behind a level copy, as on R3 and R4, and on S3 the temporal vector write of tile 1, whose unpacker lies in the shared core band while the tile's free flags are placed at (120,23), 27 columns away. S2 and S4 are limited by the same band slot path (9.96 and 10.55 ns). Neither step changed the tiles, and release 1.0 and runs/pnr-7.md were limited inside the tiles too, by the predictor loop. A third step would have to shorten these paths inside the tile. No report of these runs points to more than the spread of the placement there, and another four-seed layout takes two hours, so none was started.

## Sign-off checks

On all four seeds of S every one of the 18 crossing pairs is within the smaller of its two periods, all 17 Gray pointers of the seven dual-clock buffers reach their first synchronizer stage within the bound and one destination period of skew, and hold is met in every domain after the assumed clock skew of 0.30 ns:

| Hold margin (ns) | S1 | S2 | S3 | S4 |
|---|---|---|---|---|
| same tile | +0.057 | +0.057 | +0.057 | +0.057 |
| same quadrant | +0.097 | +0.095 | +0.088 | +0.097 |
| across quadrants | +0.104 | +0.100 | +0.100 | +0.102 |

The drive check passes on S1 (31 LVCMOS18 outputs at the default drive, 57 LVCMOS33 at 8 or 12 mA). S1 uses 70,611 of 83,640 logic cells (84%), 49,314 flip-flops and 195 of 208 DP16KD, 256 logic cells and 416 flip-flops more than Q1: the six reset copies that synthesis no longer merges, the read ports' stages and the pyramid port's stage.

Router1 took 4,381, 5,379, 3,547 and 4,915 s, and the whole target 2 h 01 min.

## Bitstream and rebuild

The bitstream of S1 has sha256 `98715c67a629e1826900561a4ee0a3e5bcca4f732ddd07385e6d10308bb193da`. A second clone of 2e04e4b, with `make pnr PNR_SEEDS=1` and an empty build/, gave the same synthesis netlist (sha256 45cc6407cb2ccfd3fa4be16521b4d6af843c6de0848792c3dbd7ebbff084a1d7), and the same bitstream, configuration text and SDF, byte for byte. Its router1 took 4,462 s. That target fails its flow check, as it must, because only the committed seed is reported:

```
only the committed seed 1 meets every clock, at least one other must
flow check: 2 errors
```

The placement picture of this run is no longer kept; runs/pnr-11-placement.png shows the placement of the third timing step (run T1 of runs/pnr-11.md).

## Not checked

No seed was run beyond the four, and no ECO or hand placement was used, so no ECO script or patch exists. The out-of-context run of the memory unit misses its target at 2e04e4b (runs/signoff-timing-1.md). The block RAM and output DDR inputs that the speed grade 8 database does not cover are not checked for hold.
