# Band slice area, attempt 1: gated row terms

The whole design packed to 96,605 TRELLIS_COMB against the 83,640 of the LFE5U-85F (run pack-1), so every unit is being made smaller. The band slice takes 5,942 COMB per tile, of which about 4,800 LUT4 are the 600-bit window selection (a 9:1 column pick at 5 LUT4 per bit and a 5:1 row rotation at 3 LUT4 per bit).

We moved the 9:1 column pick in front of the RAM output register, registered each row bank's picks once per window row, and let the flop's synchronous reset clear every term whose bank does not feed that row. The 5:1 row mux then becomes a five-input OR.

| Out of context, one slice | Before | Gated row terms |
|---|---|---|
| TRELLIS_COMB | 5,942 | 5,390 |
| TRELLIS_FF | 2,347 | 4,182 |
| DP16KD | 30 | 30 |
| Fmax core_clk (target 120 MHz) | 158.4 MHz | 106.5 MHz, failed |

The critical path grew to 9.39 ns, of which 4.10 ns is the block RAM clock-to-out without its output register and 4.62 ns routing through the pick stages. The saving needs the pick behind the RAM output register, which costs a cycle of fetch latency and lengthens the predictor loop. The change was reverted, and the slice is as before.

The band testbench passed on seeds 1, 2 and 3 with the change, and failed on a copy with one row bank miswired. A two-stage column select was estimated on paper at about 120 LUT4 saved per slice and was not built.
