# Logic cells, attempt 4: the search tile's local logic

The 90% netlist of runs/area-3.md did not route (runs/pnr-3.md), and the tile's local logic was the largest excess over the estimate. We took it apart step by step, measuring each step with a synthesis and `nextpnr-ecp5 --out-of-context --pack-only` of one tile, and kept a step only when it saved cells and the tile testbench still passed. The ports, the slot schedule at the ports and the predictor loop (BAND_LATENCY 5, LANE_LATENCY 3, one pad stage, TREE_LATENCY 3) are unchanged.

| Step | Change | Tile cells | Saved |
|---|---|---|---|
| 0 | Before (run 12 of synth/ooc/search_tile.md) | 14,992 | |
| 1 | The minimum tree carries the cost and a 2+2-bit offset index, and the last stage picks the winner's fields from per-group values in parallel with its compares | 14,760 | 232 |
| 2 | One set of 24 census compares serves the three rows of the new column in slots 1 to 3, from a five-row window that moves down a row per slot | 14,421 | 339 |
| 3 | One seed clamp and one adder serve the groups in turn, and the zero group is a clamp reset | 14,013 | 408 |
| 4 | Edge columns are substituted once in the stored context, so the block select is 2:1 | 13,957 | 56 |
| 5 | Search bounds from masks and limits set at start, luma read rows kept as 4-bit ring indices | 13,842 | 115 |
| 6, 7 | Band slice bank bases from the ring slot and phase instead of five 128-entry tables, lookups ahead of the fetch input register | 13,716 | 126 |
| 8 | Seed sums straight into the fetch, texture from the census window with four difference units | 13,443 | 273 |
| 9 | The 24 census compares built from carry cells like the cost lanes (simulation keeps the plain compare) | 13,352 | 91 |
| 10 to 14 | Band selects and bases as small tables, registered flags, luma ring slots looked up one slot ahead | 13,091 | 261 |

Yosys moves the count by 50 to 100 cells between runs for unrelated edits, so the small steps are approximate. Two intermediate versions failed the out-of-context timing (118.6 MHz after step 7 and 116.5 MHz after step 13), and steps 10 and 14 fixed them. Expanding the winner's fields at tree stage 2 cost more than it saved (14,883 to 14,938 cells), as did precomputed level constants (+21) and a looked-up ring index step (+100).

| Whole design, pack | TRELLIS_COMB | DP16KD | TRELLIS_FF |
|---|---|---|---|
| pack-3 (runs/area-3.md) | 75,740 (90%) | 193 | 47,367 |
| pack-4, this change | 68,304 (81%) | 193 | 45,842 |

```
Info: 	              DP16KD:     193/    208    92%
Info: 	          TRELLIS_FF:   45842/  83640    54%
Info: 	        TRELLIS_COMB:   68304/  83640    81%
Info:     Total LUT4s:     63220/83640    75%
```

The tile alone reaches 131.73 MHz routed against 120 (run 13 of synth/ooc/search_tile.md), with the winner compare of the predictor loop as its worst path. The tile testbench passes 11 of 11 cases (13 of 13 with R = 3), the band testbench 42,363 checks, the core testbench 88 checks and the ten short top-level scenarios.

Three points rest on reasoning, and the testbenches pass on them without proving them. The next column of a left-offset candidate is taken as its center column, which a valid window center never passes. Luma rows below the image are no longer clamped for a row context that is not running, because its warm-up overwrites them before any result uses them. The carry-cell census compares are used only in synthesis, and a Yosys SAT proof on a standalone copy showed them equal to the plain compare (an edited copy made the proof fail). Tiles 1 to 3 were not run out of context, and the `full` suite of the tile testbench was not run.
