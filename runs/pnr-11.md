# Place and route of the third timing step

On the layout of 2e04e4b (run S, runs/pnr-10.md) core_clk was limited inside a search tile on every seed, and seed 3 missed it with 86.09 MHz, where release 1.0 had met every clock on seeds 1, 3 and 4 with core_clk at 96.60 MHz or more. Out of context the memory unit reached 173.1 MHz against its 177.8 MHz target. This step took out what the reports named, in the RTL where a path had a cycle or a LUT level to spare and in the floorplan where a path joined two places, and laid the result out once on the four seeds with the flow of runs/pnr-10.md: `make -j4 pnr` in a clean clone with an empty build/, static placement with the floorplan, router1 with the five clocks given back before routing, on the 85k part, CABGA381, speed grade 8, every clock at the specification's frequency and no allow option.

## Causes and changes

- **Predictor loop.** On S1, S2 and S4 core_clk is limited by the path from a tree register (`level2`) through the winner compare's carry chain, the running winner choice (`best_next`) and the fetch choice into the fetch row register, 9.96 to 10.83 ns with 71 to 75% routing. The running winner and the next fetch were taken in the same cycle, while the loop's one spare cycle went to a padding register on the nine costs, where no path needs it. The fetch register now takes the winner from the running winner register (`best`), the padding register is gone, and one register on the tile's results keeps every port of the tile on its old cycle (08cb232). The loop stays at 12 cycles. The tile testbench gives the same cycle and ready-low counts on all 14 of its cases, and out of context the tiles reach 130.87 to 138.29 MHz with no tile limited by the loop any more.
- **Temporal vector write.** Synthesis shares one LUT between the tile's accept (`tmp_valid && tmp_ready`) and the unpacker's pop. That LUT drives the unpacker's 200 enables as well as the tile's free flags, and on S3 the tile's temporal store logic at (120,23) and the unpacker in the core band were 27 columns apart (2.79 ns of logic, 8.82 ns of routing). Putting the unpackers into their tiles' regions (08cb232) was not enough: on the placement of that commit the pop LUT still sat at the quadrant's edge toward the core band, 30 columns from the tile's store logic. Each unpacker now hands its vectors to the tile through a register stage (`stream_skid`, flushed at the level start, d91c4db), so the tile's ready meets the pop only at a register. The stage adds a cycle to the seed streams. The core testbench passes 215 of 215 with frame cycle counts within 0.3% of before, and frame 2 of the three full frames takes the same 112,920 and 419,849 core cycles in levels 2 and 1 as on 2e04e4b.
- **Result row buffers.** The placement of 08cb232, seed 3, estimated core_clk worst at the row completion logic of tile 1's result buffer, whose cells lay along the bottom edge from x 14 to x 115. Release 1.0 seed 3 was limited by the same buffer (runs/pnr-8.md). The floorplan now keeps each tile's result buffer, with its five block RAMs, its row completion logic and the first stages of its completed-row count, in the tile's region (d91c4db), so its long wires carry the read side on out_clk (48 MHz).
- **Pyramid port region.** It is narrowed from x 48 to 92, y 2 to 30 to x 52 to 84, y 2 to 24, the columns that the SDRAM controller takes, so that it lies less in the quadrants of tiles 0 and 1 (08cb232).
- **Arbiter grant.** Out of context the memory unit was limited by the arbiter's grant (5.78 ns, 4.28 ns routing): the port number and the next above-last mask with its enable were taken from the one-hot grant, six LUT levels from the choice registers. They are now taken from the request vectors beside the grant (75153ee). `make -C tb/mem equiv` proves the arbiter equal to its form at 6d04ec4, register by register in every cycle (97 of 97 cells), and fails on a copy that serves port 1 before port 0. The memory unit reaches 189.4 MHz out of context, limited by the flow port FIFO's block RAM output (5.28 ns).

## Run L: the tile change alone (08cb232)

The first layout carried the predictor loop change, the unpackers in their tiles' regions and the narrower pyramid region. Its placements were read with scripts/placed_paths.py before routing ended, and they pointed at two more causes: on seed 3 the result buffer of tile 1 spread along the bottom edge (its row completion logic from x 14 to x 115), and on seeds 3 and 4 the temporal vector write still ran through the shared pop LUT at the quadrant's edge, 30 columns from the tile's store logic. The two fixes of d91c4db followed, and run L was stopped after about two hours of routing, before any seed finished, to give its cores to run T. A layout of 75153ee (run L plus the arbiter change) was stopped in its placement for the same reason.

| Placement estimate (MHz) | L1 | L2 | L3 | L4 | T1 | T2 | T3 | T4 |
|---|---|---|---|---|---|---|---|---|
| core_clk | 64.03 | 51.55 | 64.50 | 79.48 | 85.22 | 83.49 | 81.89 | 80.20 |
| mem_clk | 107.40 | 147.93 | 130.94 | 119.32 | 151.77 | 115.89 | 108.06 | 142.55 |

The estimate is nextpnr's after placement and does not keep the order of the seeds after routing (runs/pnr-8.md), but on release 1.0 it was 66.96 to 78.64 MHz for core_clk.

## Run T: every change (d91c4db)

| Clock | Required | S1 | S2 | S3 | S4 | T1 | T2 | T3 | T4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 90.00 | 92.31 | 100.48 | **86.09** | 94.84 | 105.19 | 109.41 | 101.82 | 105.75 |
| mem_clk | 133.33 | 157.48 | 154.63 | 157.80 | 166.00 | 161.66 | 159.03 | 152.53 | 160.90 |
| ctrl_clk | 50.00 | 116.46 | 113.97 | 111.63 | 111.22 | 119.13 | 110.55 | 119.73 | 99.62 |
| OSC_48M (out) | 48.00 | 91.84 | 94.16 | 89.93 | 97.74 | 95.82 | 90.43 | 93.27 | 92.48 |
| CAM_PCLK | 48.00 | 88.72 | 78.88 | 84.40 | 76.56 | 86.83 | 81.19 | 77.54 | 80.54 |

S is the layout of 2e04e4b (runs/pnr-10.md) and T that of d91c4db, in MHz. On T every clock is met on all four seeds, the committed seed 1 among them, so the rule of the requirements holds and so does every clock on seeds 1, 3 and 4, as on release 1.0. core_clk rises on every seed, by 9 to 18%, to 101.82 MHz or more, above release 1.0 on each seed (99.91, 105.04, 96.60 and 96.98 MHz), and mem_clk keeps 152.53 MHz or more, above S on seeds 1 and 2 and below it on seeds 3 and 4. On seed 1 mem_clk stays below the 169.52 MHz of release 1.0.

```
seed-1       core_clk      90.00 MHz    105.19 MHz  met
seed-1       mem_clk      133.33 MHz    161.66 MHz  met
seed-3       core_clk      90.00 MHz    101.82 MHz  met
seed-3       mem_clk      133.33 MHz    152.53 MHz  met
flow check: 0 errors
```

No seed is limited by the predictor loop, the temporal vector write or a result buffer any more. The worst paths of T:

```
T1 core  core.u_flow.gen_tile[0].segment RAM -> u_flow.skid[0] (flow writer tile select)   4.80 ns RAM and logic, 4.70 ns routing
T1 mem   memory.coarse_port.walker.space -> burst_tag                                  2.22 ns logic, 3.97 ns routing
T2 core  core.u_census.load_state -> load_state (reference census load control)        1.67 ns logic, 7.47 ns routing
T3 core  core.u_census.height -> core.u_flow.failed                                    2.53 ns logic, 7.29 ns routing
T4 core  core.gen_tile[2].u_tile.tag0 -> s_v (seed arithmetic inside the tile)         2.35 ns logic, 7.10 ns routing
T2 mem   memory.coarse_port.walker.row_left -> burst_tag                               2.22 ns logic, 4.07 ns routing
T3 mem   memory.current_port.walker.space -> burst_tag                                 2.45 ns logic, 4.10 ns routing
T4 mem   memory.controller command address enable                                      1.66 ns logic, 4.56 ns routing
```

core_clk is now limited by the shared core logic on seeds 1, 2 and 3 (the flow writer's segment RAM, the reference census), and inside a tile only on seed 4, by the seed arithmetic of the fetch tag, not by the loop. mem_clk is limited by the walkers' burst tags and the controller, as on S.

## Sign-off checks

On all four seeds of T every one of the 18 crossing pairs is within the smaller of its two periods, all 17 Gray pointers of the seven dual-clock buffers reach their first synchronizer stage within the bound and one destination period of skew, and hold is met in every domain after the assumed clock skew of 0.30 ns:

| Hold margin (ns) | T1 | T2 | T3 | T4 |
|---|---|---|---|---|
| same tile | +0.057 | +0.057 | +0.057 | +0.057 |
| same quadrant | +0.077 | +0.096 | +0.077 | +0.093 |
| across quadrants | +0.100 | +0.100 | +0.100 | +0.104 |

The drive check passes on T1 (31 LVCMOS18 outputs at the default drive, 57 LVCMOS33 at 8 or 12 mA). T1 uses 70,459 of 83,640 logic cells (84%), 49,199 flip-flops and 195 of 208 DP16KD, 152 logic cells and 115 flip-flops fewer than S1: the padding registers of the four tiles are gone, and the seed stages and result registers are added.

Router1 took 10,114, 7,637, 9,519 and 9,459 s, and the whole target 3 h 51 min. The machine also ran run L, the second build below, CI and the full-size simulations during this run, and router1 took about twice as long as on S.

## Bitstream and rebuild

The bitstream of T1 has sha256 `9bb1074740a3ea8b35de6cc2b02f3af7d3080b54fb7bf6673b78517088a86cd1`. A second clone of d91c4db, with `make pnr PNR_SEEDS=1` and an empty build/, gave the same synthesis netlist (sha256 8a6d837030f716f1d5db20452b326f48f73af8640db37c8b065c16a3c4cce603) and the same placed netlist, byte for byte. Its routed netlist, bitstream, configuration text and SDF are the same too, byte for byte, and its router1 took 9,249 s. That target fails its flow check, as it must, because only the committed seed is reported:

```
only the committed seed 1 meets every clock, at least one other must
flow check: 2 errors
```

![Placement of T1, routed](pnr-11-placement.png)

Drawn by scripts/placement_map.py from the routed netlist of T1, one square per tile, in the colours of runs/pnr-8.md. The shared core logic lies in the middle between the four tiles, and each result buffer now lies in its tile's quadrant.

## Not checked

No seed was run beyond the four, and no ECO or hand placement was used, so no ECO script or patch exists. Run L's routing was stopped, so the tile change alone has placement estimates and no routed figures. The block RAM and output DDR inputs that the speed grade 8 database does not cover are not checked for hold.
