# Full design, first synthesis and place and route

The first whole-design synthesis (`make synth`, synth_ecp5 with default options) ran on the working tree of commit 69f6fae together with the core and search tile units as they stood at 15:40, which were not yet committed. It took 15 minutes. The pack step (pack-1) and a place and route with seed 1 followed.

```
Info: 	          TRELLIS_FF:   49469/  83640    59%
Info: 	        TRELLIS_COMB:   96605/  83640   115%
Info: 	        TRELLIS_RAMW:     626/  10455     5%
Info: 	              DP16KD:     185/    208    88%
Info: 	          MULT18X18D:      12/    156     7%
Info: 	             IOLOGIC:      46/    224    20%
Info: 	            SIOLOGIC:      57/    141    40%
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The design does not fit. The pack step placed every one of the 115 pins, the 57 SDRAM I/O cell registers on the top edge (SIOLOGIC) and the 46 camera, flow and host registers on the side edges (IOLOGIC), so the I/O plan itself holds.

Out-of-context figures of the units at that time give the split (TRELLIS_COMB):

| Unit | Estimate | Measured |
|---|---|---|
| Search tile, each of 4 (band slice 5,942, nine lanes about 7,100, the rest about 8,300) | about 12,400 | about 21,300 |
| SDRAM controller and DMA ports | 3,500 | 4,531 |
| Output unit | 1,500 | 1,778 |
| SPI registers, watchdog, resets | 2,000 | 1,294 |
| Capture and pyramid builder | 1,800 | 558 |

The four tiles alone take about 85,000, so the fix must come from the tile. The band slice and the cost lanes are being reduced first, and the rest of the tile after them.
