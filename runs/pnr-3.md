# Place and route of the 90% netlist: router2 does not converge

The netlist of commit 9eab9fc (runs/area-3.md, 75,740 TRELLIS_COMB and 193 DP16KD) was placed and routed on the four seeds of `make pnr`, side by side, with the static placer and router2 (`PNR_FLAGS := --placer static --router router2 --threads 3`). Router2 replaced router1 because router1 still had about 230,000 overused arcs after 70 minutes on the 97% netlist (runs/pnr-2.md). A fifth run (floorplan, below) used seed 1 with `--pre-place synth/floorplan.py`.

## Placement

Placement finished on every seed, with 19 to 24 minutes of annealing (`SA placement time` 1,150 to 1,451 s). The estimates after placement miss core and mem on every seed, and CAM_PCLK on none.

| Seed | core_clk (90.0) | mem_clk (133.33) | CAM_PCLK (48.0) | OSC_48M (48.0) | ctrl_clk (50.0) |
|---|---|---|---|---|---|
| 1 | 62.34 | 91.55 | 48.96 | 82.69 | 89.63 |
| 2 | 54.37 | 82.26 | 54.23 | 89.09 | 98.27 |
| 3 | 54.64 | 101.37 | 53.69 | 80.40 | 88.08 |
| 4 | 53.82 | 57.38 | 49.87 | 87.38 | 72.04 |
| 1, tile block RAMs per quadrant | 62.02 | 106.89 | 48.37 | 70.90 | 93.47 |

Figures are MHz, from the `Max frequency` lines that nextpnr prints after placement. They are estimates, not routed results.

## Routing

Router2 reduces the overused wires for four or five iterations and then loses ground on every seed. The table gives the count of overused wires per iteration (`iter=N wires=... overused=...` lines of the log).

| Iteration | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 1 | 117,280 | 119,757 | 120,640 | 117,395 |
| 3 | 65,733 | 68,277 | 71,175 | 65,404 |
| 5 | 57,316 | 61,892 | 67,014 | 56,426 |
| 8 | 66,815 | 71,545 | 81,633 | 66,101 |
| 10 | 77,593 | 81,468 | 95,384 | 76,379 |
| 15 | 101,556 | | | 103,319 |

Each iteration takes 3 to 6 minutes. A netlist that routes has overuse falling toward zero within a few tens of iterations, and none of these runs does. Seeds 2 and 3 were stopped after iteration 10 and seeds 1 and 4 after iteration 15, about three hours after the start, to make room for the smaller netlist of runs/area-4.md.

## Floorplan trials

The architecture asks for a floorplan that keeps each band slice next to its lanes. `synth/floorplan.py` gives each tile a quadrant of the die, which holds two of the four block RAM rows (26 RAMs each) for its 35.

- All cells of a tile in its quadrant: the static placer stayed in its strict legalizer for an hour, and the heap placer stopped with `Unable to find legal placement for cell '$nextpnr_CCU2C_2951$CCU2_COMB0'`. The packer adds carry feed cells that carry no hierarchical name, so part of a chain was constrained and part was not.
- Only the tile's block RAMs in its quadrant: placement succeeds, and the estimates are those of seed 1 without the floorplan (core 62.0 against 62.3 MHz). Router2 followed the same course, with a low of 54,024 overused wires at iteration 5 and 83,120 at iteration 12, when it was stopped.

`synth/floorplan.py` now joins the cells that share dedicated wiring (carry, wide multiplexer and distributed RAM write pins) into groups, and a group takes the quadrant of its named members. On a small test design both placers legalize with such a region.

The placement of seed 1 was also run alone (`--no-route`) to draw it. Tiles 0 and 2 are split into several islands each, and every tile spreads over more than a quarter of the die, because their block RAMs fill 92% of the four rows.

The placement picture of this run is no longer kept; runs/pnr-11-placement.png shows the placement of the third timing step (run T1 of runs/pnr-11.md).

The picture was drawn by `scripts/placement_map.py`, one square per tile of the die with the colour of the unit that holds most of its cells: tile 0 red, tile 1 orange, tile 2 teal, tile 3 blue, shared core logic purple, mem yellow, cam green, out pink, ctrl dark grey, and cells whose names carry no unit light grey. The SDRAM pins are along the top edge, the camera on the left and the video port on the right.

## Cause

The netlist fills 90% of the logic cells, 92% of the block RAMs and 56% of the flip-flops, and the four tiles each route a 600-bit window from their block RAM rows into nine lanes. Router1 and router2 both fail at this fill. The placement estimates of core and mem (54 to 62 MHz and 57 to 107 MHz) also show that timing would miss at this fill even if the design routed, because the units lose the margin they have alone (tile 133 MHz, mem_top 187 MHz out of context). The design must get smaller before another run is worth its time. No routed figures, hold figures, crossing delays, bitstream or placement picture exist for the product yet.
