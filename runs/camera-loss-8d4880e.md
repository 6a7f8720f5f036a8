# Camera loss and return at 1280x800

Run: `make top-tb-full-camera-loss` (tests/cases/top_full_camera_loss.scenario, the objects scene at 1280x800 over nine camera frames) on commit 8d4880e, whose RTL is that of b7bd0d4. It simulated 439.2 ms in 3,940 s of wall time on a shared machine. Two losses are placed so that each returns at a different phase against the free-running output:

- CAM_PCLK stops for 110 ms (3.3 frame periods) at line 400 of the capture of camera frame 3, while frame 2 is sent.
- CAM_LOCK is low for 2.5 ms from line 300 of the capture of camera frame 6, during the level-0 search of frame 5.

IRQ_ENABLE stays zero, so the host only reads after its setup. Every FLOW_D word of a valid frame and the stored vectors of all three levels are compared with the model, which runs with the events of tests/cases/top_full_camera_loss.events. The pin-level camera-loss check of tb/top/README.md judges both returns.

```
PASS camera loss 1 (CAM_PCLK stopped from 117.467 ms to 227.467 ms): FLOW_VSYNC at most 1680000 clocks apart from the loss to 338.798 ms, limit 1680002
PASS camera loss 1 (CAM_PCLK stopped from 117.467 ms to 227.467 ms): FLOW_FRAME_VALID high in 0 of the 5 output frames that start from 125.477 ms to 282.126 ms
PASS camera loss 1 (CAM_PCLK stopped from 117.467 ms to 227.467 ms): the frame of return is camera frame 4 (CAM_VSYNC at 247.334 ms), the first valid output frame is that of camera frame 5, ends at 338.798 ms, deadline 338.804 ms from camera frame 5
     camera loss 1 (CAM_PCLK stopped from 117.467 ms to 227.467 ms): the output frame of camera frame 4 starts 81200 clocks after the frame before
     free-running frame cut after 54 lines
PASS camera loss 2 (CAM_LOCK low from 324.134 ms to 326.634 ms): the frame of return is camera frame 7 (CAM_VSYNC at 347.334 ms), the first valid output frame is that of camera frame 8, ends at 438.798 ms, deadline 438.804 ms from camera frame 8
     camera loss 2 (CAM_LOCK low from 324.134 ms to 326.634 ms): the output frame of camera frame 7 starts 1519938 clocks after the frame before
PASS camera-loss check ran on 2 camera losses at the pins and 2 returns, the scenario has 2
PASS stored vectors of camera frame 8 (number 6, flow buffer 0), levels 2, 1 and 0 match
scenario top_full_camera_loss: PASS (45 checks, 0 failed, 439.198 ms simulated)
```

## Returns

| | Loss 1 | Loss 2 |
|---|---|---|
| Loss at the pins | CAM_PCLK stopped 117.467 to 227.467 ms | CAM_LOCK low 324.134 to 326.634 ms |
| Frame of return (CAM_VSYNC) | camera frame 4 (247.334 ms) | camera frame 7 (347.334 ms) |
| Output of the frame of return | not searched, invalid, cuts a free-running frame after 54 lines (81,200 clocks after its start) | not searched, invalid, in the blanking of a free-running frame (1,519,938 clocks after its start) |
| First valid output frame | camera frame 5, ends 338.798 ms | camera frame 8, ends 438.798 ms |
| Deadline (output of the second complete frame) | 338.804 ms | 438.804 ms |
| Output frames in the invalid window, valid among them | 5, 0 | 1, 0 |
| Widest FLOW_VSYNC gap | 1,680,000 clocks (35.0 ms) | 1,680,000 clocks |
| SPI writes from the loss to the valid frame | 0 | 0 |

The search of frame 2 ran through the clock stop, and that of frame 5 through the lock drop, and both frames were sent valid and match the model word for word, as the specification requires for a loss after a frame is complete.

## Valid frames

| Camera frame | Seeds | Level 2 cycles | Level 1 cycles | Level 0 cycles | Levels 2 and 1 | Latency |
|---|---|---|---|---|---|---|
| 1 | no temporal (first searched) | 112,870 | 419,735 | 2,261,793 | 5.918 ms | 31.339 ms |
| 2 | temporal | 112,918 | 419,845 | 2,261,635 | 5.920 ms | 31.339 ms |
| 5 | no temporal (after loss 1) | 112,871 | 419,738 | 2,261,791 | 5.918 ms | 31.339 ms |
| 8 | no temporal (after loss 2) | 112,871 | 419,750 | 2,261,776 | 5.918 ms | 31.339 ms |

Camera frames 0, 4 and 7 only build a pyramid and are sent invalid, and frames 3 and 6 are aborted in capture. Seven free-running frames were sent among 14 output frames. The temporal predictors cannot be seen at the pins, but the model, whose vectors the device matches, drops them for frames 5 and 8. The SDRAM load agrees: levels 2 and 1 of frames 5 and 8 move 215 and 239 MB/s like frame 1, against 307 and 326 MB/s in frame 2, which reads temporal seeds. The worst latency is 31.339 ms against 50 ms, as in runs/full-frames-534ad6f.md.

## The check on bad input

Each of the following runs of the short clock_stop scenario fails the intended camera-loss check and no other check. The first three use a scratch copy of top_tb.sv that changes only what the checker sees. The fourth adds `soft_reset cam 2 active+40` to a copy of the scenario.

| Bad input | Failing check |
|---|---|
| FLOW_FRAME_VALID forced low at the checker | no valid output frame ends by 33.105 ms, and 0 of 1 returns judged |
| FLOW_FRAME_VALID forced high at the checker | FLOW_FRAME_VALID high in 2 of the 2 output frames from 16.344 to 26.095 ms |
| FLOW_VSYNC hidden from the checker from 20 to 28 ms | FLOW_VSYNC 604,819 clocks apart, limit 235,202 |
| A cam soft reset written after the clock returns | 1 SPI write, the first to 0x03 at 18.311 ms |

Two faults planted in a copy of rtl/ with `make -C tb/top mutant MUTANT_SCENARIO=clock_stop` fail the check as well, along with the checks against the model.

| Fault (MUTANT_FILE, MUTATION) | Failing camera-loss checks | Failed checks, unedited and edited |
|---|---|---|
| Heartbeat divider on the cam reset, the fault of R3 (`cam/capture.sv`, `63s/cam_por_rst/cam_rst/`) | no valid output frame ends by 33.105 ms, 0 of 1 returns judged | 0 and 10 |
| No free-running frames (`out/video_out.sv`, `107s/FREE_RUN_PERIOD - 1/FREE_RUN_PERIOD + 1/`) | FLOW_VSYNC 616,041 clocks apart, limit 235,202 | 0 and 399 |

With the first fault the camera never returns, not even after power-up, because cam is held in reset while the camera is absent. The second also disturbs the line timing, which the line checks report.

The same scenarios pass unchanged (`make top-tb-ci`, 10 of 10 at commit 8d4880e, the check running on one return each in clock_stop and free_run_return and two in lock_drop, and stating zero losses in the other seven).

## Not checked

- Resets at full size, and more than one phase of return per kind of loss.
- Interrupt service during a loss at full size, because IRQ_ENABLE stayed zero. The short lock_drop and free_run_return clear IRQ_STATUS during their losses, which the check allows.
- A loss during levels 2 and 1 at full size (lock_drop covers it at 80 lines).
