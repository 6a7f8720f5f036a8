# Place and route of release 1.0

Runs P1 to P4 place and route the release RTL, which is that of bb88be3 (the camera return after 10 us, PLL lock loss per the specification and the review faults R27 to R29, R31 and R36 fixed). rtl/, constraints/ and synth/ have not changed since, and the release commit dc6002c holds the same content. The flow is that of runs/pnr-7.md: `make -j4 pnr` in a clean clone with an empty build/, static placement with each search tile in its quadrant (three threads a seed), then router1 with the five clocks given back before routing, on the 85k part, CABGA381, speed grade 8, every clock constrained at the specification's frequency and no allow option. The machine ran the full-size simulations, the CI runs and a second build of seed 1 beside it.

## Results

| Clock | Required MHz | N1 (30bd8cd) | N2 | N3 | N4 | P1 (seed 1) | P2 | P3 | P4 |
|---|---|---|---|---|---|---|---|---|---|
| core_clk | 90.00 | 94.84 | 100.82 | 104.11 | 102.11 | 99.91 | 105.04 | 96.60 | 96.98 |
| mem_clk | 133.33 | 142.21 | 147.91 | 134.70 | 143.04 | 169.52 | **129.32** | 144.13 | 140.10 |
| ctrl_clk | 50.00 | 107.86 | 116.06 | 106.10 | 113.13 | 114.39 | 113.37 | 115.38 | 100.98 |
| OSC_48M (out) | 48.00 | 92.93 | 91.46 | 95.66 | 91.65 | 96.34 | 96.39 | 93.54 | 91.47 |
| CAM_PCLK | 48.00 | 89.14 | 83.56 | 86.36 | 87.47 | 71.09 | 79.08 | 74.39 | 74.15 |
| Router1 s | | 5,477 | 11,742 | 9,297 | 5,292 | 10,341 | 10,339 | 10,054 | 12,955 |

MHz from the `Max frequency` lines of each routing log. The committed seed P1, P3 and P4 meet every clock. P2 misses mem_clk by 0.24 ns on the path that limited N3 as well, the pyramid port's stream output into its frame-dropped logic, whose register at (87,49) drives logic at (65,4), 3.68 ns of the path's 5.81 ns of routing. `make pnr` prints the miss and passes on the release rule:

```
seed-2       mem_clk      133.33 MHz    129.32 MHz  MISSED
.../seed-2/report.json: mem_clk reaches 129.32 MHz against 133.33 MHz (not needed: seed 1 and seed 3, 4 meet every clock)
flow check: 0 errors
crossings: PASS
hold: PASS
timing check: 0 errors
drive check: PASS, 0 errors
8ee7eb1de1648c1caabd263320431eecdcf816823cf104f7627264f66a47c713  .../seed-1/flow_top.bit
```

Before this run `make pnr` failed on a miss of any seed. The flow check now applies the rule of the requirements, every clock met on the committed seed and on at least one other, with all four seeds reported, and it still fails when the committed seed misses, when only the committed seed is clean, and when a seed has no report (dc6002c). With the old rule this run would fail `make pnr` on P2.

scripts/check_timing.py passes on all four seeds. Every one of the 18 crossing pairs is within its bound, every one of the 17 Gray pointers of the 7 dual-clock buffers reaches its first synchronizer stage within the bound and within one destination period of skew, and hold is met in every domain after the assumed 0.30 ns clock skew.

| Seed | Worst crossing, mem to core (ns, bound 7.5) | Worst pointer margin (ns) | Hold, same tile | Hold, same quadrant | Hold, across quadrants |
|---|---|---|---|---|---|
| 1 | 2.998 | +5.950 | +0.057 | +0.085 | +0.100 |
| 2 | 4.660 | +5.729 | +0.057 | +0.100 | +0.100 |
| 3 | 3.159 | +5.870 | +0.057 | +0.097 | +0.104 |
| 4 | 4.343 | +5.128 | +0.057 | +0.097 | +0.104 |

The hold margins are those after the assumed skew, and the endpoints that rest on it are named in each seed's timing.txt. On every seed the worst is a flip-flop fed from the flip-flop next to it in the same tile (+0.057 ns, 0.357 ns before the skew), and a path across clock quadrants keeps at least +0.100 ns. The 4,442 block RAM inputs and the 112 output DDR inputs that the speed grade 8 database does not cover are still not checked.

## What limits each seed

- core_clk: on P1 and P2 the predictor loop of tile 3 (best cost, winner compare and fetch row choice into the band slice), 7.0 to 7.1 ns of routing of about 10 ns. On P3 a write slot register of the output unit's result buffer, 9.06 ns of routing, because the buffer's RAMs for tile 1 sit far from the tile. P4 stops at 96.98 MHz.
- mem_clk: on P1 the flow port's burst walker (row count into the burst tag, 5.90 ns), on P2 the pyramid port path above, on P3 the pyramid port's take into its FIFO RAM enable (6.94 ns).

## Utilization and the bitstream

Utilization of P1: 70,328 of 83,640 logic cells (84%), 48,867 flip-flops, 195 of 208 block RAMs, 2 PLLs, 115 I/O, against 70,414, 48,871 and 195 on N1. The per-unit table is in the hand-off document. The drive check reads the 31 LVCMOS18 outputs at the default drive and the 57 SDRAM outputs at 8 or 12 mA (runs/drive-readback-1.md).

The bitstream of P1 has sha256 `8ee7eb1de1648c1caabd263320431eecdcf816823cf104f7627264f66a47c713`. A second build of seed 1 from another fresh clone (1e67bc2, whose rtl/, constraints/ and synth/ are those of the release), with `make pnr PNR_SEEDS=1` and an empty build/, gave the same synthesis netlist (sha256 b1bdacaab58df14cabce04cd13cd08d6bb4eb1394deea559c0f1ac39e4ec6f4e), the same placement and routing logs apart from run times, and the same bitstream, configuration text and SDF, byte for byte: a rebuild from the same commit gives the same file with these tool versions. Its router1 took 9,181 s against 10,341 s, on a machine with less load.

The placement picture of this run is no longer kept; runs/pnr-11-placement.png shows the placement of the third timing step (run T1 of runs/pnr-11.md).

Drawn by scripts/placement_map.py from the routed netlist of P1, one square per tile: search tiles 0 to 3 red, orange, teal and blue, the shared core logic purple, mem yellow, cam green, out pink, ctrl dark blue and the rest grey.

## Placement estimates against the routed figures

| Seed | core_clk estimated | core_clk routed | mem_clk estimated | mem_clk routed |
|---|---|---|---|---|
| 1 | 77.41 | 99.91 | 146.39 | 169.52 |
| 2 | 78.64 | 105.04 | 101.34 | 129.32 |
| 3 | 66.96 | 96.60 | 119.33 | 144.13 |
| 4 | 77.51 | 96.98 | 104.00 | 140.10 |

As before, the estimate does not keep the order of the seeds after routing.
