# Three full 1280x800 frames on the RTL with statistics and registered crossings

Run: `make top-tb-full` (tests/cases/top_full.scenario, the objects scene at 1280x800) on the RTL of commit 56a26d0, in Verilator with timing, beside other jobs. It is the run of runs/full-frames-534ad6f.md repeated on the RTL that has the registered crossings, reset copies, stream stages, statistics unit, completed register map and the defect fixes. It simulated 163.4 ms in 1,209 s of wall time and passed all 43 checks: every FLOW_D word and every stored vector of the three levels against the model, the pyramid buffers, the registers after every frame, and the statistics window of every valid frame.

```
PASS latency of camera frame 1 from its last input line to its last flow line 31.339 ms (T + D + 800 lines = 31.343 ms, limit 50.0 ms)
PASS statistics after the output frame at 129.088 ms: tag 0x00020002, camera frame 2 (number 2), STATS_VALID 1, 1 attempt
PASS registers after the frame at 162.211 ms: STATUS 0x000300f7, captured 4, aborted 0, valid 3, invalid 2, late 0, cause 0x0, textured 799230, ignored 0, search cycles 112922 419844 2261635
scenario top_full: PASS (43 checks, 0 failed, 163.437 ms simulated)
```

| Figure | 534ad6f | 56a26d0 |
|---|---|---|
| Checks | 21 | 43 |
| Worst latency | 31.339 ms | 31.339 ms |
| Search cycles, camera frame 2 (levels 2, 1, 0) | 112,918, 419,844, 2,261,637 (a3ab4ec) | 112,920, 419,849, 2,261,624 |
| SDRAM, camera frame 2 (levels 2 and 1, MB/s) | | 307, 326 of 372 |
| SDRAM peak over 100 us | 521 MB/s | 520 MB/s |

Frame 1 drops its temporal seeds (first searched frame) and moves 215 and 239 MB/s in levels 2 and 1, frames 2 and 3 read them and move 307 and 326 MB/s. Levels 2 and 1 still take about 5.92 ms (532,769 cycles at 90 MHz), so README known issue 7 stands.

Not covered by this run: the later fix of review rows R24 and R25, which makes the stream units' reset follow the ports' reset copy and clears the stream stages at once. The short top-level scenarios ran on it.
