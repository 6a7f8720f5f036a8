# Three full 1280x800 frames through the pins

Run: `make -C tb/top full` (scenario tests/cases/top_full.scenario, the objects scene at 1280x800) on the RTL of commit 534ad6f, in Verilator with timing. The testbench drives the camera pins at 1600 x 1000 samples with a drifting CAM_PCLK, the SDRAM model with its timing checks behind the board delays of the interface budget, and the SPI host, and it compares every FLOW_D word and every stored vector of the three levels with the reference model. It simulated 162.5 ms in 1006 s of wall time.

```
PASS output for camera frame 1 (number 1, valid in the model run): 800 lines, 800 with data, 0 zero, valid
PASS latency of camera frame 1 from its last input line to its last flow line 31.339 ms (T + D + 800 lines = 31.343 ms, limit 50.0 ms)
PASS stored vectors of camera frame 1 (number 1, flow buffer 1), levels 2, 1 and 0 match
PASS levels 2 and 1 of camera frame 1 take 5.918 ms, with 0.3 ms of prefill against D = 8.000 ms
scenario top_full: PASS (21 checks, 0 failed, 162.521 ms simulated)
```

Camera frame 0 only builds a pyramid and its output frame is invalid, as the specification requires. Frames 1, 2 and 3 are valid and match the model word for word.

| Camera frame | Level 2 cycles | Level 1 cycles | Level 0 cycles | Levels 2 and 1 | Latency |
|---|---|---|---|---|---|
| 1 | 112,871 | 419,735 | 2,261,793 | 5.918 ms | 31.339 ms |
| 2 | 112,918 | 419,844 | 2,261,637 | 5.920 ms | 31.339 ms |
| 3 | 112,918 | 419,843 | 2,261,632 | 5.920 ms | 31.339 ms |

Level 0 is paced by the output (2.26 M cycles, 25.1 ms at 90 MHz, from the start of the level to its last row). Levels 2 and 1 take 5.92 ms against the specification's budget of 5.33 ms (5.87 ms with the memory stretch), because each tile row spends 9 warm-up and fit periods. With 0.3 ms of prefill they still start level 0 1.8 ms before D.

SDRAM load measured from the model's commands, in MB/s against the 372 MB/s the specification assumes:

| Camera frame | Frame | Level 2 | Level 1 | Prefill | Level 0 | Peak over 100 us |
|---|---|---|---|---|---|---|
| 1 | 206 | 215 | 239 | 112 | 221 | 414 |
| 2 | 268 | 307 | 326 | 133 | 285 | 518 |
| 3 | 228 | 307 | 326 | 101 | 235 | 521 |

Frame 1 has no temporal reads, because the temporal seeds are dropped for the first searched frame. The 100 us peaks exceed 372 MB/s, which the controller reaches (the memory testbench measured 453 MB/s on the level-1 mix), so no stall was seen.

Not checked in this run: camera loss and resets at full size (they run on 80-line frames in CI), line coverage, and more than one scene.

## Rerun on the smaller tile

The same run on the RTL of commit a3ab4ec (runs/area-4.md) passed again, 21 checks in 162.5 ms simulated and 1,214 s of wall time. The search cycles moved by at most 110 per level (level 2 112,918, level 1 419,844, level 0 2,261,637 in camera frame 2), levels 2 and 1 still take 5.92 ms, the worst latency is 31.339 ms and the 100 us SDRAM peak is 521 MB/s.
