# Full frames, camera loss, gate smoke and four-state run on the routed RTL

The full-size and gate-level runs, repeated on the RTL of both routed netlists of runs/pnr-7.md: first on 96336b3 (the RTL of 8a30681, runs M), then on 05969f3, which holds the RTL of 30bd8cd (runs N, the closing netlist) and the testbench fix of cec1a19. Each ran side by side with place and route, in Verilator with timing and in Icarus Verilog.

| Run | Command | Commit | Wall time | Result |
|---|---|---|---|---|
| Three full 1280x800 frames | `make top-tb-full` | 96336b3 | 578 s | PASS, 43 checks |
| Camera loss and return at 1280x800 | `make top-tb-full-camera-loss` | 96336b3 | 1,751 s | FAIL, 5 of 86 checks |
| Camera loss and return at 1280x800, again | `make top-tb-full-camera-loss` | cec1a19 | 1,941 s | PASS, 81 checks |
| Gate-level smoke bench | `make gate-smoke` | 96336b3 | 894 s | PASS, 12 checks, 7.415 ms simulated |
| Four-state run of the whole design | `make four-state` | 96336b3 | 188 s | PASS, no X or Z on 15 control outputs from 30 us |
| Three full 1280x800 frames | `make top-tb-full` | 05969f3 | 975 s | PASS, 43 checks |
| Camera loss and return at 1280x800 | `make top-tb-full-camera-loss` | 05969f3 | 2,663 s | PASS, 81 checks |
| Gate-level smoke bench | `make gate-smoke` | 05969f3 | 1,223 s | PASS, 12 checks, 7.415 ms simulated |
| Four-state run of the whole design | `make four-state` | 05969f3 | 241 s | PASS, no X or Z on 15 control outputs from 30 us |

On 05969f3 every figure below is the same as on 96336b3: the same checks pass, with the same latency, search cycles per level, SDRAM load per phase, frames of return and first valid frames. The changes of 30bd8cd move no word and no cycle of a frame.

## Three full frames

Every FLOW_D word and every stored vector of the three levels matched the model, with the pyramid buffers, the registers after every frame and the statistics window of every valid frame:

```
PASS latency of camera frame 3 from its last input line to its last flow line 31.339 ms (T + D + 800 lines = 31.343 ms, limit 50.0 ms)
PASS registers after the frame at 162.211 ms: STATUS 0x000300f7, captured 4, aborted 0, valid 3, invalid 2, late 0, cause 0x0, textured 799230, ignored 0, search cycles 112922 419844 2261635
     camera frame 2 search cycles: level 2 112920, level 1 419849, level 0 2261624
     SDRAM MB/s of camera frame 2: frame 268, level 2 307, level 1 326, prefill 133, level 0 285 (available 372)
     SDRAM peak over 100 us in camera frame 2: 520 MB/s
scenario top_full: PASS (43 checks, 0 failed, 163.437 ms simulated)
```

On both commits the figures equal those of runs/full-frames-56a26d0.md: the stream units' reset order and the stream stages that clear in reset (review rows R24 and R25) change no vector and no cycle count of a frame.

## Camera loss: a fault of the testbench, then a pass

The first run failed five checks:

```
FAIL IRQ bit 0 (frame_valid_sent): HOST_IRQ_N never seen low while set and enabled, never seen released by its clear
FAIL IRQ bit 2 (camera_lost): HOST_IRQ_N never seen low while set and enabled, never seen released by its clear
```

and the same line for bits 1, 3 and 4. The scenario keeps IRQ_ENABLE at zero, so that the host writes nothing after its setup, and lists those five sources as required events. The pin check of an interrupt source, added with the register sweep, took every required source as enabled, although a disabled source must leave HOST_IRQ_N high. Commit cec1a19 applies the pin check to enabled sources only. A required source is still checked in IRQ_STATUS, and HOST_IRQ_N is still checked against IRQ_STATUS and IRQ_ENABLE on every read. The short scenarios enable every source they require, so their checks are unchanged. The rerun has those five pin checks fewer and passed, on cec1a19 and on 05969f3, with the camera-loss results of runs/camera-loss-8d4880e.md:

```
PASS camera loss 1 (CAM_PCLK stopped from 117.467 ms to 227.467 ms): the frame of return is camera frame 4 (CAM_VSYNC at 247.334 ms), the first valid output frame is that of camera frame 5, ends at 338.798 ms, deadline 338.804 ms from camera frame 5
PASS camera loss 2 (CAM_LOCK low from 324.134 ms to 326.634 ms): the frame of return is camera frame 7 (CAM_VSYNC at 347.334 ms), the first valid output frame is that of camera frame 8, ends at 438.798 ms, deadline 438.804 ms from camera frame 8
PASS HOST_IRQ_N agreed with IRQ_STATUS and IRQ_ENABLE in 2 reads
PASS interrupt events seen: frame_valid_sent, frame_invalid_sent, camera_lost, camera_returned, capture_aborted, statistics_ready, frame_captured
     worst latency 31.339 ms over 4 valid frames
scenario top_full_camera_loss: PASS (81 checks, 0 failed, 440.127 ms simulated)
```

## Gate smoke and four-state run

The smoke bench ran the synthesized netlist of the short-frame parameter set (80 lines, R = 2), not the full-size netlist that was placed and routed. It checks the registers over SPI, the SDRAM initialization and one free-running frame clock by clock, and starts no search (README known issue 8). The four-state run elaborates the full-size RTL without technology mapping and also starts no search in its 106 us.

```
PASS 1 frame of 84 lines with 80 active lines checked clock by clock, 0 faults
gate-smoke: PASS, 12 checks, 7.415 ms simulated, smoke bench wall time 894 s
four-state: PASS, no X or Z on 15 control outputs from 30.0 us after RESET_N
```
