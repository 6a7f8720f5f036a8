# Place and route of the 81% netlist

The netlist of commit a3ab4ec (runs/area-4.md, 68,304 TRELLIS_COMB and 193 DP16KD) was placed and routed with the settings of `synth/flow.mk` (static placer, router2, three threads) on seeds 1 and 2, and with `--pre-place synth/floorplan.py` on seed 1 with each placer. The runs were started by hand into `build/pnr4/`, with the same options as the `pnr` rule of the Makefile.

## Placement

| Run | core_clk (90.0) | mem_clk (133.33) | CAM_PCLK (48.0) | OSC_48M (48.0) | ctrl_clk (50.0) |
|---|---|---|---|---|---|
| Seed 1 | 50.14 | 99.51 | 56.25 | 93.51 | 94.43 |
| Seed 2 | 58.94 | 95.44 | 55.16 | 81.35 | 77.62 |

The figures are the estimates that nextpnr prints after placement, in MHz. Removing 7,400 cells did not raise the core estimate (50 to 59 MHz here, 54 to 62 MHz at 90%), so the fill is not the main cause of the slow core paths. Their source is still to be read from a routed report.

Both floorplan runs failed again. The heap placer stopped with `Unable to find legal placement for cell '$nextpnr_CCU2C_1327$CCU2_COMB0'`, although the script now puts every cell joined by carry, wide multiplexer or distributed RAM wiring into the region of its group. The static placer stayed in its strict legalizer for 50 minutes and was stopped. On the tile alone (out of context, the netlist of run 13 of synth/ooc/search_tile.md) the same grouping confined every tile cell to one quadrant, and both placers legalized it. The static placer then routed it at 125.6 MHz against 120, so the grouping is sound and the failure at full size is still to be explained.

## Routing

Router2 did better than at 90%. The count of overused wires per iteration:

| Iteration | Seed 1 | Seed 2 |
|---|---|---|
| 1 | 108,681 | 107,735 |
| 3 | 51,763 | 52,619 |
| 5 | 39,626 | 41,188 |
| 7 | 37,284 | 40,775 |
| 10 | 42,636 | 47,481 |

Both seeds reached their lowest overuse at iteration 7 (seed 1, 37,284) and 6 (seed 2, 39,846), a third below the 90% netlist, and then lost ground as the runs at 90% did. Both were stopped after iteration 10, about 70 minutes after the start.

## Cause

Seven thousand fewer cells lowered the overuse by a third but did not make it converge, and they left the core estimate where it was. Together with the placement picture of runs/pnr-3.md this points at the block RAM: a tile's band slice needs 30 block RAMs in one place, the die gives four rows of 52, and at 92% use the placer spreads each tile's RAMs, and the 600-bit windows behind them, over the die. A floorplan that keeps each tile with its RAMs is the next step, and the regions must be legal for the packer's carry feed cells (the script's grouping was not enough for either placer).

## Not done

No routed figures, hold or crossing checks (scripts/check_timing.py), bitstream or routed placement picture exist for this netlist.
