# Place and route of the mended RTL

Runs Q1 to Q4 place and route the RTL of a27cbe5, which is release 1.0 with the mend of runs/rtl-mend-1.md. The flow is that of runs/pnr-8.md: `make -j4 pnr` in a clean clone with an empty build/, static placement with each search tile in its quadrant, then router1 with the five clocks given back before routing, on the 85k part, CABGA381, speed grade 8, every clock constrained at the specification's frequency and no allow option. A second clone built seed 1 alone beside it, and the machine also ran CI, the full-size simulations and the unit runs. A first start on ad0d396 was stopped after an hour of routing, because a test found a fault in its RTL (runs/rtl-mend-1.md).

Seeds 1 and 3 meet every clock, so the committed seed 1 and one other meet the rule of the requirements. Seeds 2 and 4 miss mem_clk, and seed 4 also misses core_clk.

| Clock | Required | Q1 | Q2 | Q3 | Q4 | Release 1.0, seed 1 |
|---|---|---|---|---|---|---|
| core_clk | 90.00 | 93.78 | 97.76 | 94.92 | **89.29** | 99.91 |
| mem_clk | 133.33 | 133.35 | **125.16** | 153.63 | **119.09** | 169.52 |
| ctrl_clk | 50.00 | 115.51 | 112.20 | 114.40 | 118.37 | 114.39 |
| OSC_48M (out) | 48.00 | 92.20 | 90.30 | 91.82 | 90.84 | 96.34 |
| CAM_PCLK | 48.00 | 78.27 | 77.41 | 80.28 | 83.18 | 71.09 |

```
seed-1       mem_clk      133.33 MHz    133.35 MHz  met
seed-2       mem_clk      133.33 MHz    125.16 MHz  MISSED
seed-4       core_clk      90.00 MHz     89.29 MHz  MISSED
seed-4       mem_clk      133.33 MHz    119.09 MHz  MISSED
flow check: 0 errors
```

Router1 took 6,503, 6,508, 6,923 and 4,930 s, synthesis and placement about 30 minutes, and the whole target 2 h 25 min.

## What limits each clock

mem_clk is limited on Q1, Q2 and Q4 by the pyramid write port. Its FIFO's output registers are placed in the lower half of the die (rows 62 to 67), near the camera logic that writes it, and the port's parse, header and take logic near the controller at the top edge. The path runs from the FIFO output to that logic and, on Q1 and Q4, back to the FIFO's output enable, with 6.1 to 7.5 ns of routing:

```
Q1  memory.pyramid_port.stream.rd_data -> take_present logic (78,67) -> (67,28)   1.37 ns logic, 6.13 ns routing
Q2  memory.pyramid_port.entry[13] -> header address carry chain (43,67) -> (70,6)  1.87 ns logic, 6.12 ns routing
Q4  memory.pyramid_port.stream.rd_data -> take_present -> stream.output_load CE   0.94 ns logic, 7.46 ns routing
Q3  memory.mem_reset copy -> current_port.stream.write_pointer_clear (92,74) -> (59,14)
```

This is the path that cost seed 2 of release 1.0 its mem_clk. Out of context the memory unit reaches 187.1 MHz against 177.8, so the loss is placement across the die, not logic. A register stage between the pyramid FIFO's output and the port logic, or a floorplan region that keeps the pyramid FIFO next to the controller, is the fix. Neither is built, because a new layout takes four hours.

core_clk is limited on Q1 by the predictor loop of tile 0 (10.66 ns, 73% routing), as on release 1.0. On Q2 to Q4 it is limited by the sequencer's level register into the geometry registers of core_top (row_words, coarse_level), 10.2 to 11.2 ns with 75 to 77% routing. The sequencer is placed at x 74 to 92, beside ctrl's new search-abort mark (x 87 to 97), while the geometry registers lie at x 26 and near the top edge. By our reading the mark, which takes search_active from the sequencer, pulls the sequencer toward ctrl. Moving the mark and its count next to the sequencer in core would remove that pull. It is not tried.

## Sign-off checks

On all four seeds every one of the 18 crossing pairs is within the smaller of its two periods, all 17 Gray pointers of the seven dual-clock buffers reach their first synchronizer stage within the bound and one destination period of skew, and hold is met in every domain after the assumed clock skew of 0.30 ns:

| Hold margin (ns) | Q1 | Q2 | Q3 | Q4 |
|---|---|---|---|---|
| same tile | +0.057 | +0.057 | +0.057 | +0.057 |
| same quadrant | +0.082 | +0.084 | +0.097 | +0.077 |
| across quadrants | +0.100 | +0.100 | +0.102 | +0.104 |

The drive check passes on Q1 (31 LVCMOS18 outputs at the default drive, 57 LVCMOS33 at 8 or 12 mA). Q1 uses 70,355 of 83,640 logic cells (84%), 48,898 flip-flops and 195 of 208 DP16KD, 27 logic cells and 31 flip-flops more than release 1.0.

## Bitstream and rebuild

The bitstream of Q1 has sha256 `6affd489394e7936c8322bf11c72439054c885e1b508191bc0747423ba022fbe`. The second clone of the same commit, with `make pnr PNR_SEEDS=1` and an empty build/, gave the same synthesis netlist (sha256 4237c547408729700580d439070c93f4ecbcff88d7480c3e64be7f023d0b33f8), and the same bitstream, configuration text and SDF, byte for byte. Its router1 took 6,345 s. That target fails its flow check, as it must, because only the committed seed is reported:

```
only the committed seed 1 meets every clock, at least one other must
flow check: 2 errors
```

The placement picture of this run is no longer kept; runs/pnr-11-placement.png shows the placement of the third timing step (run T1 of runs/pnr-11.md).

## Not checked

The margin of Q1's mem_clk is 0.02 MHz (0.001 ns). No seed was run beyond the four, and no placement change was tried. The block RAM and output DDR inputs that the speed grade 8 database does not cover are not checked for hold.
