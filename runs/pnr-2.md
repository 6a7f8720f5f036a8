# Full design after the cost lane rework

The cost lanes were rebuilt from carry cells (366 instead of 822 logic cells each), and the whole design was synthesized again (`make synth`, about 15 minutes) from the working tree of commit d190d28, whose search tile and core units were committed unchanged in 90feb88 and 2ac29d3, apart from the tile's end-of-pass count and band read mask that followed. The pack step (pack-2) gives:

```
Info: 	              DP16KD:     185/    208    88%
Info: 	          TRELLIS_FF:   47343/  83640    56%
Info: 	        TRELLIS_COMB:   81299/  83640    97%
Info: 	        TRELLIS_RAMW:     630/  10455     6%
```

| Pack step | TRELLIS_COMB | Share |
|---|---|---|
| pack-1 (runs/pnr-1.md) | 96,605 | 115% |
| pack-2 | 81,299 | 97% |

The design now fits on paper but leaves 3% of the logic cells free. Two place and route runs were started side by side on this netlist: seed 1 with the static placer and seed 2 with the heap placer.

Seed 1 placed in about 35 minutes of analytical placement and 35 minutes of annealing (SA placement time 2090 s) and then started routing 348,108 arcs. Its post-placement estimates are:

```
Info: Max frequency for clock  '$glbnet$OSC_48M$TRELLIS_IO_IN': 90.22 MHz (PASS at 48.00 MHz)
Info: Max frequency for clock                '$glbnet$mem_clk': 106.30 MHz (FAIL at 133.35 MHz)
Info: Max frequency for clock               '$glbnet$core_clk': 61.80 MHz (FAIL at 90.01 MHz)
Info: Max frequency for clock               '$glbnet$ctrl_clk': 67.62 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock '$glbnet$CAM_PCLK$TRELLIS_IO_IN': 45.44 MHz (FAIL at 48.00 MHz)
```

Both runs were still routing when this record was written, about 70 minutes after the start, so no routed figures, critical paths, hold figures or bitstream exist yet. The runs were started without --placed-svg, so no placement picture was made. At 97% fill the units lose most of their out-of-context margin (the tile alone reached 132 MHz and mem_top 187 MHz).

The four tiles still take about 15,000 cells each (band slice 5,942, nine lanes 3,300, the rest of the pipeline about 5,600), against about 12,400 in the estimate. The next reductions are the rest of the pipeline and a band selection that keeps the RAM output register, at the price of a cycle of loop latency.
