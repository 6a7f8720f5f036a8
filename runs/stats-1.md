# Motion statistics, first build

The whole-frame statistics unit went into out_top (motion_stats) and ctrl_top (stats_registers and the snapshot handshake). We ran the out-of-context scripts synth/ooc/out_top.sh and ctrl_top.sh on the commit before it (d83c1a6) and on the unit connected, and packed the whole design once. The figures decide the bases of the four-region estimate in the specification (Motion statistics), which are stated in nextpnr's "Total LUT4s".

| Figure | out_top before | out_top after | ctrl_top before | ctrl_top after |
|---|---|---|---|---|
| out_clk Fmax (MHz, target 48, run at 64) | 106.78 | 103.49 | 299.13 | 323.62 |
| ctrl_clk Fmax (MHz, target 50, run at 67) | | | 165.13 | 126.79 |
| Total LUT4s | 1,626 | 2,038 | 1,617 | 1,485 |
| TRELLIS_COMB | 1,778 | 2,234 | 1,659 | 1,539 |
| TRELLIS_FF | 970 | 1,191 | 1,163 | 1,289 |
| DP16KD | 20 | 21 | 0 | 1 |

```
Info: Max frequency for clock  'out_clk': 103.49 MHz (PASS at 64.00 MHz)
Info: Max frequency for clock 'ctrl_clk': 126.79 MHz (PASS at 67.00 MHz)
```

The pre-pack script of out_top fixed every block RAM to one of 20 result buffer sites and stops when it finds another count, so it now fixes only the RAMs of the result buffer and leaves the statistics RAM to the placer.

The out part is 415 LUT4 in a standalone synthesis against 266 in the plan, most of it in 75 carry cells (count, sums, increment, absolute values, compares) and the 32-bit word select of the pass. ctrl_top became 132 LUT4 smaller although it gained the receiver (100 LUT4 standalone), because yosys builds the register read multiplexer from fewer wide multiplexers once the window takes every address from 0x20 up. The new ctrl_clk critical path is the window RAM output through that multiplexer into the SPI shift register (7.9 ns against 20 ns).

| Whole design, pack | TRELLIS_COMB | DP16KD | TRELLIS_FF |
|---|---|---|---|
| pack-4 (runs/area-4.md) | 68,304 (81%) | 193 | 45,842 |
| pack with the statistics unit | 69,321 (82%) | 195 | 47,627 |

```
Info: 	              DP16KD:     195/    208    93%
Info: 	          TRELLIS_FF:   47627/  83640    56%
Info: 	        TRELLIS_COMB:   69321/  83640    82%
Info:     Total LUT4s:     64085/83640    76%
```

The pack-4 row predates the per-tile copies of commit f477c35, so the difference is not the statistics unit alone. The whole design was not placed or routed with the unit, and the crossing checks of scripts/check_timing.py were not run on it.
