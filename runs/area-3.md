# Logic cells, attempt 3: where the cells are, and the seed stores in block RAM

After the lane rework the whole design packed to 81,299 TRELLIS_COMB (97%, pack-2), and place and route of that netlist did not finish (runs/pnr-2.md). Before cutting further we synthesized the design once more with the hierarchy kept (`read_slang --best-effort-hierarchy`, `synth_ecp5 -noflatten`) to see which units hold the cells. The figures below are LUT4 plus two per CCU2C plus four per distributed RAM cell, summed per module type, so they come to about 78,300 rather than the packed count.

| Unit (all instances) | Instances | Cells | Share |
|---|---|---|---|
| Search tile, local logic (seeds, scheduler, current census, candidates, minimum, fit) | 4 | 20,531 | 26% |
| Band 9:1 column picks | 100 | 12,000 | 15% |
| Cost lanes | 36 | 11,808 | 15% |
| Band 5:1 row picks | 100 | 7,200 | 9% |
| Distributed RAM (`tile_lutram`) | 11 | 4,528 | 6% |
| Band slice, local logic (ring tables, addresses) | 4 | 4,284 | 5% |
| Flow vector unpackers | 8 | 2,312 | 3% |
| Everything else (core FIFOs, segment readers, flow writer, reference census, registers, DMA, output, capture) | | 15,659 | 20% |

Two items stood out as cheap to remove.

- The upper and coarse seed stores of each tile (320 x 11 bits each) were distributed RAM at about 530 cells apiece, 4,240 in all, because the seed reads were asynchronous in slot 2. They are now block RAMs with the two-cycle read of the temporal store. Their reads start in slot 1 from the decision registers, as the temporal read already did, and the data is used in slot 3 as before. The upper store is written at least six cycles before the row below reads it, because that row trails by at least two steps.
- The vector unpacker shifted a 96-bit group by 12 bits per vector, and its indexed part-select write was mapped to a multiplexer per bit. An index register and three word enables take it from 289 to 96 LUT4.

Three other ideas were measured and dropped. Census comparisons written as LUT logic took 21 cells each against 13 for the carry chain (24 comparisons, out of context). The 9:1 and 5:1 band picks are within one LUT4 per bit of the lower bound for their input count. A per-row partial cost in place of the row rotation needs 45 partial popcounts instead of 27.

| Pack step | TRELLIS_COMB | DP16KD | TRELLIS_FF |
|---|---|---|---|
| pack-2 (runs/pnr-2.md) | 81,299 (97%) | 185 | 47,343 |
| pack-3, this change | 75,740 (90%) | 193 | 47,367 |

```
Info: 	              DP16KD:     193/    208    92%
Info: 	          TRELLIS_FF:   47367/  83640    56%
Info: 	        TRELLIS_COMB:   75740/  83640    90%
Info:     Total LUT4s:     68800/83640    82%
Info:         carry LUTs:  25212/83640    30%
```

The packed count exceeds the LUT4 total by about 6,900 cells, because each of the 1,736 carry chains takes feed-in or feed-out cells at its ends. The tile testbench (11 of 11 cases) and the core testbench (88 checks) passed on the changed RTL. The design is still about 14,000 cells above the estimate of the architecture, and the tile's local logic is the largest part of that excess.
