# Motion statistics in the top-level testbench, planted faults

The top-level testbench now reads the statistics window after every output frame and compares it with the model's snapshot (tb/top/README.md, Motion statistics). Before trusting a pass we planted one fault at a time in a scratch copy of rtl/ or of tb/top, built it as its own variant and ran one scenario on it. Each fault had to make a statistics check fail. The unedited design passed the same scenarios in both CI runs below.

| Fault | File | Scenario | Failed checks | First failing line |
|---|---|---|---|---|
| Bin index one too high (`+ 5'd2`) | out/motion_stats.sv | nominal | 6 of 40 | `window unlike the model: STATS_BIN_1 0x00000000, expected 0x00000060` |
| STATS_VALID never cleared | ctrl/stats_registers.sv | soft_out | 1 of 38 | `STATUS.STATS_VALID 1, expected 0` after the frame cut by the out reset |
| STATS_VALID not cleared at a frame end, only by "none" | ctrl/stats_registers.sv | stats | 1 of 44 | `STATUS read as HOST_IRQ_N fell 0.08 us after the end of camera frame 5: STATS_VALID 1` |
| No "none" word after an out reset | out/motion_stats.sv | stats | 1 of 44 | `STATUS.STATS_VALID 1, expected 0` after the out reset of frame 3 |
| STATISTICS_READY never raised | ctrl/registers.sv | nominal | 6 of 40 | `STATISTICS_READY seen in 0 reads of IRQ_STATUS against 1 publications` |
| Publication count steps by 2 | ctrl/stats_registers.sv | nominal | 6 of 40 | `publication count 2, expected 1` |
| STATS_CONTROL resets to 5 | ctrl/stats_registers.sv | nominal | 9 of 40 | `STATS_CONTROL 0x00000005, expected 0x00000004` after power-up |
| Threshold copied every clock, not at the locked frame start | out/motion_stats.sv | stats | 1 of 44 | `window unlike the model: STATS_COUNT 0x00016796, expected 0x000166a9` for frame 2, during which the threshold was written |
| Tag not cleared by a ctrl reset | ctrl/stats_registers.sv | stats | 5 of 44 | `STATS_TAG reads 0x00050005 before RESET_N and 0x00050005 after it` |
| Receiver takes any index and publishes at index 28 | ctrl/stats_registers.sv | stats_ctrl | 6 of 34 | `statistics after the ctrl reset: tag 0x00020002 ... STATS_TAG names frame number 2, which no valid output frame carried` |
| Host without the retry (one attempt) | tb/top/stats_host.svh | stats | 1 of 44 | `the host took differing STATS_TAG reads as consistent; window unlike the model: STATS_COUNT 0x00000000` |
| Host skips the read after each frame | tb/top/top_tb.sv | nominal | 4 of 37 | `the snapshot of camera frame 2 (number 1) was never read` |
| Model snapshot of frame 3 deleted | expected results | nominal | 2 of 41 | `the model has no snapshot of camera frame 3, which ended valid` |

The receiver fault of the stats_ctrl row also shows that the ctrl reset of that scenario falls inside the pass. With only the index check removed (the count of taken words still ending the block), the receiver did not publish the broken block and stats_ctrl passed, so the fault was widened to publish at index 28, as in the failing case of R17.

The threshold and retry faults also failed on the first, seven-frame version of the stats scenario. Every row above is from the six-frame version that is committed.

| Run | Scenarios | Result | Wall time |
|---|---|---|---|
| `make top-tb-ci JOBS=2` on e6a52a2 | 12 | 12 passed, 0 failed | 35 min, 281 to 393 s a scenario on a loaded machine |
| `make top-tb-ci JOBS=2` on 4deb575 | 12 | 12 passed, 0 failed | 30 min, 254 to 356 s a scenario |

Snapshots compared in the second run, from the last line of each log:

| Scenario | Valid frames | Snapshots compared | Reads | Retries |
|---|---|---|---|---|
| nominal | 5 | 5 | 9 | 0 |
| clock_stop | 2 | 1 (host silent until the final read) | 1 | 0 |
| lock_drop | 2 | 2 | 10 | 0 |
| soft_cam | 3 | 3 | 9 | 0 |
| soft_mem | 2 | 2 | 9 | 0 |
| soft_core | 3 | 3 | 9 | 0 |
| soft_out | 4 | 4 | 9 | 0 |
| mem_vblank | 3 | 3 | 9 | 0 |
| free_run_return | 2 | 2 | 9 | 0 |
| capture_faults | 2 | 2 | 10 | 0 |
| stats | 5 | 5 | 11 | 1 |
| stats_ctrl | 3 | 2 (frame 2 dropped by the ctrl reset) | 10 | 0 |

`make -C tb/top coverage JOBS=2` on 9392bd6 passed the twelve scenarios. rtl/ line coverage is 97.3% (2,820 of 2,899 lines), stats_registers.sv 44 of 44 lines and motion_stats.sv 93 of 96. The three lines left are the pass cut by the next locked frame start, which needs ctrl held in reset beyond the blanking.

Not run: the full-size scenario and the gate-level scenarios with the statistics checks.
