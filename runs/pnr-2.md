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

PNR2_RESULT

The four tiles still take about 15,000 cells each (band slice 5,942, nine lanes 3,300, the rest of the pipeline about 5,600), against about 12,400 in the estimate. The next reductions are the rest of the pipeline and a band selection that keeps the RAM output register, at the price of a cycle of loop latency.
