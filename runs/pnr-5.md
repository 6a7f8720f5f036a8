# Place and route with the floorplan: legal placement, router2 against router1

Runs of this record, all on the 85k part, CABGA381, speed grade 8, with every clock constrained and no allow option:

| Run | Netlist | Placement | Router |
|---|---|---|---|
| A | a3ab4ec (runs/area-4.md) | heap, floorplan, seed 1 | router2, timing-driven |
| B | a3ab4ec | static, floorplan, seed 1 | router2, timing-driven |
| C | a3ab4ec | placement of B, written out | router2, congestion only (`--no-tmdriv`) |
| D | a3ab4ec | placement of A, written out | router2, congestion only, stopped after 3 iterations |
| E | a3ab4ec | placement of C | router2, congestion only, with `--router2-heatmap` |
| F | a3ab4ec | static, no floorplan, seed 1 | router1, timing-driven |
| G | a3ab4ec | placement of C | router1, timing-driven |
| H1, H2 | f477c35 (per-tile copies) | static, floorplan, seeds 1 and 2 (`make pnr`, place step) | router1, timing-driven (`make pnr`, route step) |

The runs were started by hand into `build/pnr5/` (A to G) and by the Makefile into `build/pnr/` (H). The route steps of C, D, E and G load the written placement with `--no-place`.

## Floorplan legalization

At full size the heap placer had stopped with `Unable to find legal placement for cell '$nextpnr_CCU2C_1327$CCU2_COMB0'` and the static placer stayed in its legalizer (runs/pnr-4.md). A probe script run before placement showed the cause. The packer puts a flip-flop into one cluster with the LUT that feeds it through DI, and synthesis had merged equal registers of different tiles, so 91 clusters held cells of two tiles. The failing carry chain of tile 2 fed flip-flops named in tile 1, and the chain got quadrant 2 while its flip-flops got quadrant 1. synth/floorplan.py now joins each DI input with its driver, and no longer joins cells through the distributed RAM write clock and enable, which are general routing and had pulled 680 cells of several units into one group. Both placers then legalize the whole design with each tile in its quadrant (13,073 to 13,633 logic cells and 35 block RAMs per tile).

## Placement estimates

| Run | core_clk (90.0) | mem_clk (133.33) | CAM_PCLK (48.0) | OSC_48M (48.0) | ctrl_clk (50.0) |
|---|---|---|---|---|---|
| A | 44.97 | 80.57 | 69.63 | 79.64 | 128.35 |
| B | 42.60 | 84.93 | 57.14 | 71.08 | 126.87 |
| F (runs/pnr-4.md, seed 1) | 50.14 | 99.51 | 56.25 | 93.51 | 94.43 |
| H1 | 42.29 | 93.14 | 56.56 | 82.88 | 103.23 |
| H2 | 43.17 | 92.60 | 60.31 | 84.58 | 108.50 |

MHz, from the `Max frequency` lines nextpnr prints after placement; estimates, not routed figures. The floorplan lowered the placed wirelength of the static placer from 676,000 to 570,000 (the last annealing line of F and B) but not the core estimate.

## Router2 does not converge, with or without timing

Overused wires per iteration (`iter=N ... overused=` lines):

| Iteration | A | B | C | D |
|---|---|---|---|---|
| 1 | 111,617 | 101,531 | 98,654 | 108,254 |
| 3 | 66,648 | 46,869 | 40,438 | 59,472 |
| 5 | 63,903 | 34,261 | 28,351 | |
| 7 | | 32,495 | 25,523 | |
| 8 | | 32,768 | 25,812 | |
| 10 | | 35,772 | 28,564 | |
| 11 | | | 30,933 | |

Router2 scales the congestion cost of an arc by one minus its criticality, so with the core clock at half its target the critical arcs disregard congestion. Run C removed timing from routing altogether: it reached a lower minimum (25,523 against 32,495) and then rose again in the same way, so timing weight is not the main cause. Every run that lowered its overuse for six to eight iterations and then raised it was stopped; none of them came near zero.

nextpnr keeps the router and timing settings of a placed netlist over its command line (`"router"` and `"timing_driven"` in the settings of the written netlist). The first attempt of D ran router1 with timing for that reason; C, D and E were run on copies whose two settings were edited, and `make flow-check` now requires the placement and routing steps to name the same router.

## Where the congestion is

Run E wrote router2's heatmaps. After iteration 6 (26,275 overused wires), the overuse by net falls 89% on the four tiles and 53% on their band slices alone: the stage-4 slot registers (`s4_slots`, 2,370 nets), the block RAM outputs (`read_data`, 2,250 nets), the eight-way and four-way picks, the write data (72 nets feeding 15 block RAMs each) and the row and column selects. By wire type the overuse is on vertical span-2 wires (6,882), then horizontal span-6 and span-2. By place it sits on the block RAM rows of each quadrant (rows 18 to 30 near RAM row 22, rows 66 to 90 near RAM rows 70 and 82), in the outer half of each quadrant; the middle columns of the die carry little overuse. A tile's 30 band RAMs fill half of two RAM rows 24 rows apart, and their 2,160 output bits converge on the pick multiplexers between them.

## Router1

Router1 keeps lowering its overuse. Its log prints, every 1,000 arcs, the count of arcs still queued; for run F:

| Arcs routed | 81,000 | 252,000 | 381,000 | 653,000 | 703,000 | 803,000 | 816,000 |
|---|---|---|---|---|---|---|---|
| Queued | 260,453 | 185,180 | 148,456 | 86,279 | 74,758 | 59,123 | 56,179 |

ROUTING RESULTS PENDING

## Slow paths after placement

nextpnr prints no path after placement, so scripts/placed_paths.py estimates them from the placed netlist of H1 with the distance formula of nextpnr's delay estimate and round cell delays. Its figures are rough and high (the worst core end point at 33 ns, against nextpnr's own 23.6 ns estimate), but they name the units that the slow paths join:

- core_clk: every end point above 21 ns lies in the sequencer (the level cycle counters, `level`) or in the tiles' copies of the level start. The paths start at the core reset register (X114/Y84) and pass the client resets and descriptor and trigger crossings of the memory unit (X64 to X73, Y23 to Y31), whose ready and valid outputs contain the reset as logic, then the sequencer's port-ready, abort and level-start terms (X93 to X124, Y48 to Y52). The first version of the script also counted the write inputs of distributed RAM as logic and showed paths into the vector FIFOs and the tiles' accept compares; those do not exist and the script was corrected.
- The same paths lead on the placement without floorplan (nofp-2, core estimate 55.7 MHz), so the floorplan lengthens them but does not make them.
- mem_clk (estimate 93 MHz): the worst paths start at the mem reset register of the control unit and pass the descriptor and done crossings of the ports.

Registering the port-ready term before the sequencer passes the core testbench and the short top-level scenarios (commit after f477c35). Registering the trigger crossing's valid and frame as well made the core testbench lose whole frames (frame 1 never searched, 43 failures), and that part was withdrawn; its cause was not found. Neither change has been placed yet. The next changes these paths call for: registered copies of each domain's reset per unit, so that no reset register drives logic across the die, and crossings whose outputs do not contain the reset as logic.
