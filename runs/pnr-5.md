# Place and route with the floorplan: legal placement, router2 against router1

Runs of this record, all on the 85k part, CABGA381, speed grade 8, with every clock constrained and no allow option:

| Run | Netlist | Placement | Router |
|---|---|---|---|
| A | a3ab4ec (runs/area-4.md) | heap, floorplan, seed 1 | router2, timing-driven |
| B | a3ab4ec | static, floorplan, seed 1 | router2, timing-driven |
| C | a3ab4ec | static, floorplan, seed 1, written out by a placement run of its own | router2, congestion only (`--no-tmdriv`) |
| D | a3ab4ec | heap, floorplan, seed 1, written out by a placement run of its own | router2, congestion only, stopped after 3 iterations |
| E | a3ab4ec | placement of C | router2, congestion only, with `--router2-heatmap` |
| F | a3ab4ec | static, no floorplan, seed 1, in the same nextpnr process as its routing | router1, timing-driven |
| G | a3ab4ec | placement of C | router1, timing-driven |
| H1, H2 | f477c35 (per-tile copies) | static, floorplan, seeds 1 and 2 (`make pnr`, place step) | router1 (`make pnr`, route step), then a timing step by hand |
| I | 262d098 (registered port-ready term) | static, floorplan, seed 1, by hand | router1, not finished when this record was written |
| J | f477c35 | static, no floorplan, seed 2, written out | router1, stopped unfinished |

The runs were started by hand into `build/pnr5/` and `build/pnr6/` (A to G, I, J) and by the Makefile into `build/pnr/` (H). The route steps of C, D, E, G, I and J load the written placement with `--no-place`.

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

Router1 keeps lowering its overuse. Its log prints, every 1,000 arcs, the count of arcs still queued; for run F, which finished after 13,897 s:

| Arcs routed | 81,000 | 252,000 | 381,000 | 653,000 | 703,000 | 803,000 | 816,000 |
|---|---|---|---|---|---|---|---|
| Queued | 260,453 | 185,180 | 148,456 | 86,279 | 74,758 | 59,123 | 56,179 |

Run H1 routed completely: router1 took 4,397 s for 303,291 arcs, and the placement before it 1,275 s of annealing. It is the first routed netlist of the whole design.

A placed netlist that nextpnr loads again keeps neither the LPF frequencies on its promoted clock nets nor the constraints derived for the PLL outputs, so the routing step of H1 timed every clock at nextpnr's default of 12 MHz (`PASS at 12.00 MHz` on every clock), and its router worked for congestion alone. `make flow-check`'s report check caught this (`core_clk is constrained to 12.000 MHz, the specification says 90.0`). A timing step then loaded the routed netlist with synth/route_clocks.py, which gives the five clock nets their frequencies again. Router1 found every arc routed (14 s), and nextpnr wrote the report, the SDF and the netlist that the figures below come from. The Makefile now runs these three steps (placement, routing, timing).

| Clock | Required MHz | H1 (seed 1) | H2 (seed 2) | F (a3ab4ec, no floorplan) | Status |
|---|---|---|---|---|---|
| core_clk | 90.00 | 60.84 | 61.33 | 69.14 | missed |
| mem_clk | 133.33 | 126.04 | 118.68 | 123.56 | missed |
| ctrl_clk | 50.00 | 119.85 | 118.12 | 120.55 | met |
| OSC_48M (out) | 48.00 | 84.93 | 85.54 | 81.93 | met |
| CAM_PCLK | 48.00 | 72.05 | 72.53 | 68.72 | met |

H2 routed in 6,443 s the same way as H1, and its timing step was run by hand with the same options. Run F is the one full run of this record in a single nextpnr process, so its router1 was timing-driven with the real clocks. It routed in 13,897 s, close to four hours, on the older netlist without a floorplan, and reached a better core figure. Its core critical path (14.46 ns) runs from the reference port's read register in the memory unit through the census unit's stream logic back to that register's clock enable, another handshake between the memory unit and the core.

Utilization of H1: 68,874 of 83,640 logic cells (82%), 47,254 flip-flops, 193 of 208 block RAMs, 115 I/O, 2 PLLs, 6 clock buffers. The bitstream packed (`ecppack --compress`, 1.87 MB).

The core critical path (16.44 ns) runs from the core reset register (X114/Y84) through the memory unit's client reset and trigger and descriptor crossings and the port-ready term into the sequencer's level cycle counter:

```
clk-to-q  0.40  0.40 Source capture_aborted_link.dst_peer_sync.rst_TRELLIS_FF_Q.Q
routing   4.44  4.84 Net cam_reset_core_last_LUT4_C_B[3] (114,84) -> (73,31)
...
routing   2.86 11.82 Net control.core_enable_LUT4_B_Z_LUT4_D_Z_PFUMX_BLUT_Z[4] (73,26) -> (105,52)
...
                16.44 Sink core.u_sequencer.cycles_l2_TRELLIS_FF_Q.DI
```

The mem critical path (7.93 ns) is the arbiter's grant logic, from `memory.arbiter.chosen_port` through 13 LUT levels to a grant register, all within the memory unit.

scripts/check_timing.py ran on H1 for the first time. Three faults of its own showed up and were fixed before the result below. A block RAM port without a clock (a single-port use) stopped the trace, and it is now skipped when none of its outputs is read. The 36-bit pseudo dual-port mode writes all data pins on port A and reads all on port B, which the script had split by the pin letter, so 3,017 arrivals differed from nextpnr's own and the trace was refused. With both fixed the trace agrees with nextpnr's detailed net timings at all 89,244 end points. On F the log parser stopped at nextpnr's warning that DRIVE can only be set on 3.3 V pins, which the bitstream step prints (known issue 6), and it now accepts that line.

```
mem      core        13.921     7.500      13.921  MISSED  memory.core_trigger_crossing.hold_TRELLIS_FF_Q_3.Q -> core.u_sequencer.reference_buffer_TRELLIS_FF_Q_1.DI
cam      mem          1.202     7.500       1.202  met     memory.pyramid_port.stream.write_clear_flag_TRELLIS_FF_Q.Q -> ...
core     mem          5.135     7.500       5.135  met     ...
domain   endpoints direct arcs  margin ns  before skew  status
core         74317       96639     +0.057       +0.357  met
mem           5038        6330     +0.057       +0.357  met
crossings: FAIL
hold: PASS
```

The checks gave the same verdicts on H2 and F: hold met everywhere with 0.057 ns to spare, and only the trigger crossing missing its bound (13.3 ns on H2, 15.0 ns on F). For H1:

- Crossings: 17 of 18 domain pairs meet the bound. The trigger crossing from mem to core misses it, at 13.9 ns against 7.5 ns, because its held frame number feeds the sequencer's buffer arithmetic without a register. The sequencer now reads the trigger and its settings from registers (commit b7bd0d4), which makes that path a single route. The internal crossings of 22 block RAM FIFOs are listed as not timed, bounded by their pointers.
- Hold: every domain meets hold with 0.057 ns to spare after the assumed 0.30 ns clock skew. Not covered: 4,415 block RAM inputs of the read ports in pseudo dual-port mode and 112 SDRAM output DDR inputs, whose hold figures the speed grade 8 database does not hold, and 2,862 block RAM outputs whose clock-to-out comes from nextpnr instead of the database.

The placement picture of this run is no longer kept; runs/pnr-11-placement.png shows the placement of the third timing step (run T1 of runs/pnr-11.md).

The picture was drawn by scripts/placement_map.py from the routed netlist: tile 0 red, tile 1 orange, tile 2 teal, tile 3 blue, shared core logic purple, mem yellow, cam green, out pink, ctrl dark grey. Each tile holds its quadrant, mem sits at the top edge by the SDRAM pins, and the shared core logic fills the band between the upper and lower tiles.

Placement I, with the registered port-ready term, estimates core at 56.10 MHz against 42.29 for H1 (mem 91.06, ctrl 109.37, OSC_48M 85.03, CAM_PCLK 60.55). Its routing had not finished when this record was written. Runs G and J were stopped unfinished.

## Slow paths after placement

nextpnr prints no path after placement, so scripts/placed_paths.py estimates them from the placed netlist of H1 with the distance formula of nextpnr's delay estimate and round cell delays. Its figures are rough and high (the worst core end point at 33 ns, against nextpnr's own 23.6 ns estimate), but they name the units that the slow paths join:

- core_clk: every end point above 21 ns lies in the sequencer (the level cycle counters, `level`) or in the tiles' copies of the level start. The paths start at the core reset register (X114/Y84) and pass the client resets and descriptor and trigger crossings of the memory unit (X64 to X73, Y23 to Y31), whose ready and valid outputs contain the reset as logic, then the sequencer's port-ready, abort and level-start terms (X93 to X124, Y48 to Y52). The first version of the script also counted the write inputs of distributed RAM as logic and showed paths into the vector FIFOs and the tiles' accept compares; those do not exist and the script was corrected.
- The same paths lead on the placement without floorplan (J, core estimate 55.7 MHz), so the floorplan lengthens them but does not make them.
- mem_clk (estimate 93 MHz): the worst paths start at the mem reset register of the control unit and pass the descriptor and done crossings of the ports.

Registering the port-ready term before the sequencer passes the core testbench and the short top-level scenarios (commit 262d098). Registering the trigger as well first made the core testbench lose whole frames. The testbench reads `search_busy` one cycle after it drives the trigger and sets new settings in the next cycle, so the sequencer must raise busy in the cycle of go and take the settings through registers of their own. With both (commit b7bd0d4) the core testbench and the short scenarios pass. Neither change has been routed yet. The next changes these paths call for: registered copies of each domain's reset per unit, so that no reset register drives logic across the die, and crossings whose outputs do not hold the reset as logic.
