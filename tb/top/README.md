# Top-level testbench

The testbench runs `flow_top` on its 115 pins in Verilator with timing. The SystemVerilog side makes the clocks and drives the pins: the camera (`camera_source.sv`), the SDRAM part behind the board (`sdram_board.sv` with `tb/models/sdram_model.sv`), the SPI host and the video sink (`top_tb.sv`). The C++ side (`top_tb.cpp`) holds the scenario, the results of the reference model and every check on the output, the registers and the stored vectors. The ECP5 primitives of the design are the behavioural cells in `tb/models/`.

We compare the design with the model vector for vector. The Makefile runs `flowmodel run` on the scenario's sequence and events file before the simulation, and the sink compares every FLOW_D word of a valid frame with the model's words for that frame. The stored vectors of the three levels are read from the SDRAM model's array and compared with the model's stored vectors.

## Board

| Pin or path | Behaviour |
| --- | --- |
| OSC_48M | Exactly 48 MHz, half periods of 10417, 10417 and 10416 ps repeating |
| RESET_N | Low for the first 2 us, or for `reset_us` of the scenario, and for each `reset_n` pulse |
| CAM_PCLK | 48 MHz with a triangular drift of +-300 ppm over 20 ms, can stop for a given time |
| CAM_* | Change on the falling edge of CAM_PCLK, CAM_D[15:8] is noise |
| SDRAM outputs | Reach the part 3.25 ns after the FPGA pin changes (2.75 ns pad delay and 0.5 ns trace), SDRAM_CLK included |
| SDRAM read data | Reaches the FPGA pad 0.5 ns after the part drives it, with each word's window cut by the 1.575 ns setup and -0.424 ns hold of the input register moved to the pad |
| SPI | Mode 0 at 4 MHz, 250 ns with SPI_CS_N high between frames |
| FLOW_* | Sampled on the rising edge of FLOW_PCLK |

A read word is replaced by its inverse outside its window, so a capture edge outside the read budget of the interface document fails the data comparison. At the part, every command, address, mask and write data pin must be stable from 2.1 ns before to 1.4 ns after the SDRAM_CLK edge (tIS and tIH with the 0.6 ns output skew). The pad delay, the trace and the input register setup and hold are taken from the plusargs `+sdram_pad_delay_ps`, `+sdram_trace_delay_ps`, `+sdram_input_setup_ps` and `+sdram_input_hold_ps` when given, and the board prints the delays it runs with. `make io-corners` runs the nominal scenario at the corners of the SDRAM interface budget and at two delays outside it, which must fail.

The flow outputs must not change from 3.5 ns before to 2.5 ns after the rising edge of FLOW_PCLK (the SoC's 2 ns setup and 1 ns hold with the 1.5 ns output skew).

## Short frames

Short frames keep the width of 1280 and the line timing of both sides, and shorten the frame.

| Parameter | Short | Full |
| --- | --- | --- |
| ACTIVE_LINES | 80 | 800 |
| Camera lines per frame | 140 (4.667 ms) | 1000 (33.333 ms) |
| OUTPUT_DELAY | 86,400 clocks (1.800 ms) | 384,000 clocks (8.000 ms) |
| FREE_RUN_PERIOD | 235,200 clocks (4.900 ms) | 1,680,000 clocks (35.0 ms) |

At 80 lines levels 2 and 1 hold 20 x 320 + 40 x 640 = 32,000 pixels, which take 0.53 ms at 60 M searches/s and 0.59 ms when stretched by 10%. The search has fixed costs per row that weigh more in a short frame (levels 2 and 1 took 0.80 ms at 80 lines), so D is 1.8 ms, which leaves 1.0 ms for the level-0 prefill and the first row. With the nominal camera the locked frame ends D + 80 lines = 198,400 clocks after its trigger, 25,600 clocks before the next trigger, so no trigger falls into a locked frame. FREE_RUN_PERIOD is 1.05 camera frames as in the specification.

T is the trigger bound of the frame schedule. It is 10 us for a camera frame at whose last active input line no search runs, and 50 us when the search of the frame before still runs then. We take the case from the core's search busy level (the source of STATUS.SEARCH_BUSY) at that moment. The gate-level netlist keeps no such name, so there every frame gets 10 us.

The latency of a valid frame is measured from the end of its last active input line to the end of its last flow line. It must not exceed T + D + lines x 29.167 us (4.143 or 4.183 ms for short frames), and at full size also the specification's limit of 50 ms.

## Expected results

Every camera frame takes the next frame of the sequence, so camera frame k is frame k of the model. Each scenario has an events file in `tests/cases/` that states what the specification makes of its disturbances, and the model is run three ways:

- main, with the events file
- clean, with the search aborts removed, which gives the lines that a frame can still send before its search is aborted
- alt, with a second events file where the specification allows two outcomes

An output frame whose first active line starts 0 to T after D following the last active line of a camera frame is that frame's locked frame. Every other frame is free-running. A frame is told apart at its first active line, and its start is taken 4 lines before that line. A locked frame is checked by the class of its camera frame in the model.

| Class | Rule |
| --- | --- |
| valid | FLOW_FRAME_VALID high in every line, every word equal to the model's |
| not searched | every word zero, FLOW_FRAME_VALID low |
| search aborted | each line is zero or equal to the clean run, FLOW_FRAME_VALID never rises again once low and is low at the end |
| cut by an out reset | the lines before the reset as in a valid frame where one of the runs has it valid, otherwise as in a search aborted frame, with no rule for the end |
| not triggered | the output must not lock to it |

Where an alternative run exists, a frame is accepted when it matches either run, and the first frame that matches only one of them fixes the run for the rest of the scenario.

## Checks

| Check | Rule |
| --- | --- |
| Line | FLOW_HSYNC in clocks 1300 to 1339 of every line, FLOW_DE in clocks 0 to 1279 of active lines only, FLOW_D zero outside FLOW_DE, FLOW_VSYNC and FLOW_FRAME_VALID constant within a line |
| Frame | FLOW_VSYNC for the two lines that start 4 lines before the first active line, 80 or 800 active lines of 1400 clocks |
| Line length | 1400 clocks, except one blank line before a FLOW_VSYNC line, where the output takes up a new trigger, and the first FLOW_VSYNC line of a locked frame that cuts a free-running frame, which may be shorter. A shortened line has its FLOW_HSYNC 1300 clocks after its start or 100 clocks before its end, or none where neither fits. A blank line cut before clock 1300 shows no edge at the pins, so a line that a FLOW_VSYNC rising edge ends more than 1400 clocks after its start is taken as a line of 1400 clocks and that blank line |
| Free-running frame | Starts FREE_RUN_PERIOD +- 2 clocks after the previous frame, all zero, FLOW_FRAME_VALID low, cut only at the end of a line by a locked frame or by an out reset |
| Locked frame | First active line 0 to T after D following its last input line, also when it cuts a free-running frame |
| Gap | No stretch of more than FREE_RUN_PERIOD without a frame start |
| Stored vectors | Flow buffer n mod 2 equal to the model's three levels for every valid frame, read when the next camera frame has ended, before a mem reset or at the end of the run |
| Pyramid buffers | At the same moment, pyramid buffer n mod 3 of that frame equal to the model's pyramid of its camera frame |
| Registers | Reset values of addresses 0x00 to 0x19 and 0x7F 50 us after every release of RESET_N, SETTINGS_RESET clear after the first CONTROL write, and after every output frame the counters, ABORT_CAUSE, TEXTURED_COUNT, LAST_VALID_FRAME and STATUS against the sink, the camera and the model |
| Interrupts | HOST_IRQ_N low when an enabled IRQ_STATUS bit is set and high otherwise, never low while IRQ_ENABLE is zero, and the events each scenario must and must not raise. Every bit seen while enabled must have held HOST_IRQ_N low and, once cleared, released it at the read that follows the clear |
| SPI | SPI_MISO low outside read data |
| SDRAM | No violation reported by the SDRAM model and no setup or hold violation at the part |
| Time | Every scenario has a simulated time limit, and a run that prints no result line fails |

Counters are checked within bounds where the moment of an update or the counting of an event is not fixed by the specification. SEARCHES_ABORTED must end between the frames whose search is aborted in every accepted run and those aborted in any of them, CAMERA_LOSSES must count every stopped clock or CAM_LOCK drop that starts while the camera is present, FRAMES_DROPPED must stay zero, and TRIGGERS_LOST must not exceed the number of core and out resets. FRAMES_CAPTURED must lie between the triggers of frames that ended 60 us before the read and those that ended before it. FRAMES_ABORTED lies between the aborts that the testbench caused during a capture and the frames the model drops. FRAMES_INVALID may or may not count a cut frame, and LATE_LINES must not exceed the zero lines of locked frames. With `late_rule on` it must also count every zero line of a locked frame whose search had started level 0 before the line, exactly at the final read and at least for the lines sent 60 us before any other read.

## Camera loss

The customer's rule for camera loss is checked a second time from the pins, by `camera_loss_check.sv`, which uses neither the model nor the scenario's timing. Besides the pins it takes only the search busy level, which sets T for each camera frame. It samples the camera pins on CAM_PCLK, the flow outputs on FLOW_PCLK as the SoC does, and decodes the SPI frames on SPI_MOSI. Every loss is judged at the end of the run from the following terms.

| Term | At the pins |
| --- | --- |
| Loss | CAM_LOCK low, or no rising CAM_PCLK edge for more than 61.35 us. The heartbeat toggles every 128 edges, so such a gap leaves one heartbeat period longer than the 64 us of the watchdog. A loss that starts less than 20 us after the one before has ended is part of it |
| Return | The later of the CAM_LOCK rising edge and the first CAM_PCLK edge after a stop. A CAM_PCLK pause of more than 1 us that starts before the settling time has passed moves it to the edge that ends the pause |
| Settling time | 20 us from the return. Only frames whose CAM_VSYNC comes at least this long after the return are counted, with no allowance for the watchdog inside |
| Complete camera frame | ACTIVE_LINES lines of exactly 1280 CAM_DE samples after a CAM_VSYNC rising edge, CAM_PASS high in them, and neither CAM_LOCK low nor a CAM_PCLK pause above 1 us from CAM_VSYNC until T after the last of them |
| Frame of return | The first complete camera frame whose CAM_VSYNC rises at least the settling time after the return |
| Valid output frame | ACTIVE_LINES active lines after a FLOW_VSYNC rising edge with FLOW_FRAME_VALID high in every active clock |

| Check | Rule for each loss |
| --- | --- |
| Frames keep coming | No more than FREE_RUN_PERIOD + 2 clocks between FLOW_VSYNC rising edges, from the loss until the first valid output frame after the return ends |
| Frames invalid | FLOW_FRAME_VALID low in every clock of every output frame whose first active line starts between T + D after the loss and D after the last active line of the frame of return |
| Flow resumes | A valid output frame that starts at least D after the last active line of the frame of return ends no later than T + D + ACTIVE_LINES lines after the last active line of the next camera frame, which must be complete |
| No host help | No SPI write between the loss and the end of that valid frame, except to IRQ_STATUS, which only clears events, and to SOFT_RESET before the return, where the scenario places a reset inside the loss |
| Count | As many losses at the pins and as many returns judged as the scenario has stop_clock and drop_lock lines |

The invalid window starts T + D after the loss, with the T of the last camera frame that ended before it, because a frame that was complete before the loss is still searched and sent, and it ends where the output of the frame of return can begin. A frame whose CAM_VSYNC comes less than the settling time after the return may be captured or not. If it is, its output is invalid and falls into the invalid window, and the frame of return is then valid a frame earlier than required. A return that the run ends too early to judge fails. For each loss the check notes the return phase (how long after the return the next CAM_VSYNC rises), the first camera frame after the return that the output locks to, the first valid one and the one that is required, and how many out clocks after the frame before it the output of the frame of return starts, which is its phase against the free-running output. That the temporal predictors are dropped cannot be seen at the pins, so it rests on the comparison with the model, which runs with the scenario's camera_lost events. The bad inputs on which the check was seen to fail are listed in runs/camera-loss-8d4880e.md and runs/camera-return-1.md.

The events file must agree with the same rule. At the end of the run each camera frame after an outage is held against the camera's own timing: a frame that an outage cuts, or whose CAM_VSYNC comes within 10 us of the end of the outage before it, must not be captured in the model run that the device follows, and a frame whose CAM_VSYNC comes at least the settling time after it must be captured. For a frame in between, the main and alternative runs must differ in whether it is captured, so that both outcomes are accepted. Frames aborted for another cause are left out. CAMERA_LOSSES counts an outage that starts at least 12.9 us after the one before has ended, and may count one from 10 us, and STATUS.CAMERA_PRESENT must be set from 12.9 us after an outage. Power-up counts as an outage that ends when ctrl leaves reset, at most 8 us after RESET_N with the PLL B lock.

## Scenarios

Each scenario is a separate run with short frames, except the three full ones, and its own sequence of the stated length. The camera starts 4 ms after RESET_N, except in nominal and gate_frames, so that the first trigger finds the camera returned and the first free-running frame ended.

| Scenario | Frames | Disturbance | Covers |
| --- | --- | --- | --- |
| nominal | 7 | First frame starts during SDRAM initialization and the camera's first return, register sweep at the end | Valid from the second complete frame, temporal seeds from the third, R5, every address |
| clock_stop | 5 | CAM_PCLK stops for 3.5 ms in the middle of frame 2 while frame 1 is sent, no SPI traffic until the final read | R1, R3 |
| lock_drop | 8 | CAM_LOCK low for 1.2 ms from the level-2 search of frame 1, and for 300 us in the middle of the capture of frame 5 while frame 4 is sent | Camera loss during search and output |
| soft_cam | 6 | cam reset in the middle of frame 3, CONTROL.TEMPORAL cleared | R4, R12 |
| soft_mem | 6 | mem reset in the middle of frame 3 and of the output of frame 2 | R4, R5, R12 |
| soft_core | 6 | core reset in the middle of the output of frame 2 | R4, R12 |
| soft_core_done | 4 | core reset in line 76 of the output of frame 1, written once STATUS.SEARCH_BUSY reads 0 | Rows of a finished search kept through a core reset |
| soft_out | 6 | out reset in the middle of the output of frame 2, alternative run for the paced search | R2, R4, R12 |
| mem_vblank | 6 | mem reset 12 lines after the last active line of frame 2, during its level-1 search | R14 |
| free_run_return | 5 | CAM_PCLK stops for 2 ms in frame 2, and the trigger of frame 3 is placed 12 lines into the active part of a free-running frame | R11 |
| capture_faults | 7 | A 63-line frame, CAM_PASS low in an active line and a 1279-sample line in three frames in a row | Capture aborts, ABORT_CAUSE |
| frame_wrap | 5 | Frame counter deposited at 65529 before the first frame, first SPI frame in the first ctrl cycle after RESET_N | Frames 65529 to 1 across the wrap, buffer rotation, R15 |
| reset_release | 3 | RESET_N held until both PLLs have locked, a VERSION read whose first SCLK pulse falls inside the ctrl reset | SPI frame across the release of RESET_N |
| stats | 6 | A read across a publication, STATS_CONTROL changed during a frame, an out reset after a frame, STATUS read inside a pass and RESET_N after the last frame, see below | Motion statistics |
| stats_ctrl | 6 | PLL B loses lock inside the pass of frame 2 | Motion statistics after a ctrl reset |
| short_blanking | 7 | Vertical blanking cut so that the triggers after frames 2, 3 and 5 come 96 lines (3.20 ms) after the one before and the one after frame 4 120 lines (4.00 ms) after it, with 1602-sample lines from frame 2 on, CONTROL.TEMPORAL cleared (`camera_lines`, `line_length`, `period_rule on`) | Searches aborted by a trigger, frames lost to the trigger period, R24 |
| close_triggers | 6 | Frame 2 ends with one blank line and frame 3 has 1300-sample lines, so the trigger of frame 3 comes 2.31 ms after that of frame 2 | TRIGGERS_IGNORED from the pins, a search aborted by a trigger |
| pll_mem_loss | 6 | PLL A unlocked for 100 us in the capture of frame 3, during the level-0 search and output of frame 2 | PLL A lock loss, see below |
| pll_core_loss | 6 | PLL B unlocked for 100 us in the capture of frame 3, during the level-0 search and output of frame 2 | PLL B lock loss, R34, R39 to R41 |
| reset_n_search | 6 | RESET_N low for 5 us in the level-2 or level-1 search of frame 2 | RESET_N in mid-traffic, R21 |
| reset_n_output | 7 | RESET_N low for 5 us in the output of frame 2, during its level-0 search and the capture of frame 3 | RESET_N in mid-traffic, R21 |
| return_phase | 7 | The camera returns at three phases against CAM_VSYNC: in the middle of frame 0 (CAM_LOCK low from an active line, CAM_PCLK stopped 66.7 us later for 400 us), 1 ms before the CAM_VSYNC of frame 3 (CAM_PCLK stopped for 200 us with CAM_LOCK low for its first 20 us) and 0.57 ms before that of frame 5 | Valid flow from the second frame counted from the pins, CAM_LOCK back inside a clock stop |
| return_phase_settle | 6 | CAM_LOCK returns 21 us before the CAM_VSYNC of frame 1 and 19 us before that of frame 3, each during the output of the frame before. Frame 3 may be captured or not (alternative events) | The settling time |
| lock_chatter | 6 | CAM_LOCK 28 us low and 5.3 us high, with four high times of 23.3 us, in the active lines of frame 0 and from the blanking of frame 2 across the CAM_VSYNC of frame 3 | A chattering lock, six losses at the pins |
| soft_mem_stopped | 5 | CAM_PCLK stops for 1.2 ms from 2 lines after the last active line of frame 1, and a mem reset is written 100 us into the stop, after the camera has been declared lost | A mem reset while CAM_PCLK is stopped, see below |
| watchdog_race | 5 | CAM_PCLK stops for 61.55 us in the middle of frame 2, so it runs again shortly before the watchdog fires (`restart_before_timeout on`) | R30, the cut frame counted once |
| core_reset_trigger | 8 | Core soft resets whose last SCLK edge comes 125 ns, 6 ns and 1 us before the trigger of frames 1, 3 and 5 reaches out, and 100 ns after that of frame 7 (`core_reset_at_trigger`) | SEARCHES_ABORTED and SEARCH_ABORTED for a search that a core reset cuts just after its start |
| locked_gap | 2 | Frame 0 ends 8 lines after its active lines, with 1289-sample lines, so the trigger of frame 1 comes 2.47 ms after that of frame 0 and its locked frame starts about 980 clocks after the one of frame 0 ends | Two locked frames with a blank line between them that is cut before its FLOW_HSYNC, the trigger taken |
| late_trigger | 4 | Frames of 93, 88, 92 and 90 lines with 1281-sample lines. The search of frame 2 still runs when the capture of frame 3 ends, and the trigger of frame 3 comes 10.44 us after its last input line | T of 50 us while the search of the frame before runs |
| full | 4 | None at 1280 x 800, the first trigger falls into the first free-running frame | Three consecutive valid frames, search cycles, SDRAM bandwidth, latency |
| full_camera_loss | 10 | At 1280 x 800, CAM_LOCK falls in the capture of frame 3 while frame 2 is sent, CAM_PCLK stops for 110 ms two lines later, and the lock rises 40 us before the CAM_VSYNC of frame 4. CAM_LOCK falls again during the level-0 search of frame 6 and rises 5 us after the CAM_VSYNC of frame 7. IRQ_ENABLE stays zero, so the host writes nothing after its setup | R1, R3, R11 at full size, return phases between the short scenarios' |
| full_burst | 4 | At 1280 x 800, every camera frame sends rows 0 to 279 at 1281 samples a line right after its CAM_VSYNC and spreads the other rows over the rest of the 33.333 ms frame (`camera_burst 280 1281`), so the capture of the next frame runs at its highest rate through levels 2 and 1 and the level-0 prefill | Frame schedule at the worst SDRAM load |
| gate_frames | 3 | None, the camera starts 1.5 ms after RESET_N and the locked frame of frame 0 cuts the first free-running frame. Not in ci, it is the scenario of `make gate-frames` on the gate-level netlist | Two searched, valid frames, the second with temporal seeds |

The camera frame of a scenario can be given its own length in lines (`camera_lines FRAME LINES`, at least one line after the active ones) and its own line length in samples (`line_length FRAME SAMPLES`, above 1280). A trigger is expected to be ignored when it comes while a locked frame is pending, or when its locked frame would start, D - 4 lines after it, before the last locked frame has ended. With `period_rule on` the testbench also counts the searched frames lost to a short trigger period. A search ends at the next trigger and runs at most 16 rows ahead of the output, so a frame needs D + 64 output lines (3.667 ms) after its trigger. Every frame whose next trigger comes sooner must be lost, every other one kept, and periods within 100 us of the bound are not judged.

`core_reset_at_trigger FRAME NS` writes SOFT_RESET 0x4 so that its last rising SCLK edge comes NS before the trigger of that frame reaches out, or after it for a negative NS. The trigger comes a fixed time after the last CAM_DE of its frame, give or take 15 ns, so the testbench measures that time on every frame and places the edge from the frame before. The host takes the write up at active line 20, sends 39 bits and holds SCLK low until then, and the edge must land within 25 ns of the time asked. The testbench then sees from the trigger crossing and the core reset whether the sequencer took the trigger before the reset began. If it did, SEARCHES_ABORTED must rise by one and SEARCH_ABORTED must be set in the IRQ_STATUS read that follows the write. A reset that ends before the trigger must change neither, one that begins in the core cycle after the trigger may count or not, and a trigger that falls into the reset fails the run, because the core drops it. The events file gives the outcome of each reset.

The register sweep (`register_checks.svh`) runs after the last frame of nominal (`register_sweep on`). It reads every register and checks that unused bits read zero, writes ones to every unused address and reads zero back, writes ones and zeros to CONTROL, TEXTURE_THRESHOLD, IRQ_ENABLE and STATS_CONTROL, and writes the inverse of every read-only register, after which every register must read as before. The nominal camera never raises TRIGGER_IGNORED, and short frames never raise FRAME_DROPPED or TRIGGER_LOST, so the sweep forces the event of each for one cycle of its clock (`trigger_ignored` in video_out, `pyramid_frame_dropped` and `trigger_lost` in flow_top). Each must add one to its counter, pull HOST_IRQ_N low within 1 us while enabled and release it when masked or cleared, and survive a write of zero to its bit. The interrupt sources are spread over the scenarios as follows.

| IRQ bit | Raised and cleared by the host in |
| --- | --- |
| 0, 1 FRAME_VALID_SENT, FRAME_INVALID_SENT | every scenario with SPI |
| 2, 3 CAMERA_LOST, CAMERA_RETURNED | lock_drop, free_run_return, return_phase, lock_chatter, and CAMERA_RETURNED alone in pll_core_loss |
| 4 CAPTURE_ABORTED | capture_faults, lock_drop, free_run_return, soft_cam, soft_mem, return_phase, lock_chatter, pll_mem_loss, pll_core_loss |
| 5 SEARCH_ABORTED | soft_core, soft_mem, mem_vblank, short_blanking, close_triggers, pll_mem_loss, and required in pll_core_loss and core_reset_trigger |
| 6 TRIGGER_IGNORED | close_triggers, and nominal forced |
| 7 STATISTICS_READY | every scenario with SPI and a valid frame |
| 8 FLOW_WRITE_OVERRUN | none, short frames never stall the flow port that long (core and ctrl testbenches only) |
| 9 FRAME_CAPTURED | every scenario with SPI |
| 10 LINE_LATE | soft_mem |
| 11, 12 FRAME_DROPPED, TRIGGER_LOST | nominal, forced |

Every soft reset is written through SPI and followed at once by a read of STATUS, the earliest SPI access after the reset. At 4 MHz that read takes its value about 2 us after the reset ends, so here the first-cycle accesses of R4 and R5 come only from the camera, whose samples keep arriving through the reset. The accesses in the first cycle after each reset at the internal ports are tested in the unit testbenches, as listed in the test plan (doc/test_plan.rst). After a mem reset STATUS is polled until SDRAM_READY returns, which must take at least 200 us. A `soft_reset` line that ends with `after_search` polls STATUS from the camera line given until SEARCH_BUSY reads 0 and writes the reset then, and the write must land in an active line of a locked frame.

A fourth value of `soft_reset` delays the write by that many microseconds after the start of its camera line (`soft_reset mem 1 end+2 100`), which places a reset inside a clock stop that starts at the same line. A mem reset written while CAM_PCLK is stopped has two more checks. FRAMES_CAPTURED, STATUS.FRAME_NUMBER and FRAMES_DROPPED are read before the write and again 0.4 ms after SDRAM_READY has returned, and the clock must still be stopped then. The first two must not have changed and FRAMES_DROPPED must read zero. No write command may reach the pyramid buffers (word addresses below 0x1B0000) from the reset until the clock runs again, which the SDRAM board counts from the ACTIVE and WRITE commands at the part.

For every clock stop the log gives how long before or after the first CAM_PCLK edge after the stop the watchdog fired (`timeout_event` of the watchdog, not kept in the gate-level netlist). With `restart_before_timeout on` every stop must end before it fires.

The device cannot load its frame counter. In frame_wrap the testbench deposits the number into the capture's counter (`first_number`, a multiple of 3 because the buffer index is 0 before the first frame), and the model run is given the same first number.

## Motion statistics

The host reads the statistics window after every output frame, following the rule of the interface document. It reads STATS_TAG, STATUS, STATS_CONTROL, the 28 registers from STATS_COUNT to STATS_BIN_24 and STATS_TAG again, and starts again when the two tag reads differ, up to four attempts. The read follows the register snapshot, about 0.3 ms after the frame ends. The Makefile runs the model with `--stats-threshold`, and `stats_check.cpp` compares each read with the model's `stats_TTTT.txt` and with the frames that the sink has seen end. The host side is in `stats_host.svh`.

| Check | Rule |
| --- | --- |
| Tag | Zero after power-up and after a ctrl reset until the next publication. Otherwise the frame number of a valid locked frame and a publication count equal to the number of snapshots published up to it since power-up, which RESET_N does not clear. No frame that ended valid at least 10 us before the read may be left unpublished |
| Window | STATS_COUNT, the sums (sign-extended from 28 and 27 bits) and the 25 bins equal to the model's snapshot of the frame that the tag names, all zero while the tag is zero |
| Threshold | A frame is compared at the threshold written before its start. A frame that starts within 5 us of the write may match either run |
| STATS_VALID | Set when the last frame end before the read published, clear after any other frame end, an out reset or a ctrl reset. Not checked within 10 us of one of them |
| STATS_CONTROL | The value written last, 4 after a ctrl reset |
| STATISTICS_READY | Seen in exactly as many IRQ_STATUS reads as there were publications. IRQ_ENABLE is 0x1FFF in every short scenario, so the interrupt check also holds HOST_IRQ_N to it |
| Every frame | The snapshot of every valid output frame must be shown by a read and must exist in the model's output. With `spi off` only the final read is made, and the frames before it are listed as not read |
| Reserved | 0x3E and 0x3F read zero after power-up |

A valid frame that an out reset or a ctrl reset follows within 20 us may publish or not, and the log says which. The log of every scenario ends with the number of snapshots compared.

The directed cases are set by these scenario keys.

| Key | Values | Case |
| --- | --- | --- |
| `stats_threshold` | C | STATS_CONTROL written with C after power-up, and the model run with it |
| `stats_threshold_change` | frame line C | STATS_CONTROL written with C at that camera line. A second model run at C gives the frames that start later |
| `stats_read_across` | frame | A read starts 150 us before the end of that frame's output, so the snapshot is published between its two tag reads. The first attempt must see two different tags and the second the new snapshot |
| `stats_out_reset` | frame us | An out reset whose SPI write ends that long after the end of the frame's last line |
| `stats_status_gap` | frame | STATUS read at once when HOST_IRQ_N falls for FRAME_VALID_SENT of that frame. The register is taken about 2 us later, inside the pass, and STATS_VALID must be 0 |
| `stats_ctrl_reset` | frame | PLL B loses lock for 1.5 us from 1 us after HOST_IRQ_N falls for FRAME_VALID_SENT of that frame. Nothing may be published until the next valid frame, whose tag must differ from the tag read before the reset |
| `stats_reset_n` | on | After every other check, RESET_N is low for 2 us between two reads of STATS_TAG. The second read must be zero, and the window must then read zero with STATS_VALID low |

`stats_ctrl_reset` forces the LOCK output of PLL B low. As on the board, this resets ctrl and core. The watchdog then starts again with the camera absent, so the capture in progress is aborted. The host waits 1.5 ms for the camera to return and writes IRQ_ENABLE, CONTROL and TEXTURE_THRESHOLD again, and STATS_CONTROL where the scenario sets a threshold.

| Scenario | Frames | Cases |
| --- | --- | --- |
| stats | 6, translate | Read across the first publication (frame 1). STATS_CONTROL from 4 to 2 in the middle of the output of frame 2, so frame 2 is counted at 4 and frames 3 to 5 at 2. Out reset 30 us after the output of frame 3, after its last word, so frame 3 is published and STATS_VALID is low until frame 4. STATUS inside the pass of frame 5. Frame 5 has no motion, and the model puts 91,814 of its 91,815 counted vectors in bin 0 and one in bin 1. RESET_N after the last frame |
| stats_ctrl | 6, objects | ctrl reset in the pass of frame 2. Frame 3 is not captured, frame 4 is not searched and frame 5 publishes with the next publication count |
| soft_out | 6, translate | Out reset in the middle of the output of frame 2, which publishes nothing. Frame 3 publishes its own counts |

An out reset inside the pass is not placed here. The sink takes a line that ends within 2 us of an out reset as cut, and it closes the last line of a frame only at the FLOW_HSYNC of the next line, 27 us after the frame ends, so the earliest out reset that leaves the frame valid for the other checks comes after the pass. The output testbench places out resets against single words of the pass. The publications after RESET_N come in reset_n_search and reset_n_output, where the publication count goes on from its value before the reset.

## PLL lock loss and RESET_N in mid-traffic

A scenario key places the disturbance at a camera line, and the host takes it up at its next free moment, at most a register read later.

| Key | Values | Disturbance |
| --- | --- | --- |
| `pll_loss` | mem or core, frame, line, us | PLL A (mem) or PLL B (core and ctrl) loses lock for that long |
| `reset_n` | frame, line, us | RESET_N is low for that long |

The EHXPLLL model in `tb/models/ecp5_clock_cells.sv` drops LOCK while the testbench holds its `lock_lost` variable, and LOCK rises again when it is released, so the relock time is part of the duration. The outputs keep running at their frequency and phase meanwhile. This is assumed, because no description of the outputs of an unlocked ECP5 PLL was found in the sysCLOCK material at hand, and a loss with stopped outputs is not run.

The host reads the counters 0x08 to 0x0C and 0x12 to 0x17 before a loss of lock, and starts an SPI frame in the first ctrl cycle after it ends: when LOCK rises for PLL A, and when the ctrl reset ends for PLL B and RESET_N. That frame reads STATUS, and PLL_CORE_LOCK must read 1 in it, because a frame that the slave does not answer reads zero, which would pass for SETTINGS_RESET clear.

| Case | Checks |
| --- | --- |
| PLL A | SETTINGS_RESET clear, SDRAM_READY low and high again at least 200 us after LOCK rises, with the SDRAM model checking the new power-up sequence, CONTROL, TEXTURE_THRESHOLD, IRQ_ENABLE and STATS_CONTROL as written (the scenario sets the last three away from their reset values), no counter lower than before. The stored vectors of the frames sent before are compared before the loss |
| PLL B | HOST_IRQ_N high 1 us into the loss, an ID read during the loss returns zero, SETTINGS_RESET set and HOST_IRQ_N high in the first frame after it, the four settings at their reset values, no counter lower than before. 1 us after the ctrl reset, IRQ_STATUS in the register file must hold CAPTURE_ABORTED if a capture was open, SEARCH_ABORTED if STATUS.SEARCH_BUSY was set before the loss, and nothing else, so the loss must be placed where no output frame ends and no capture completes. The host then writes IRQ_ENABLE, CONTROL, TEXTURE_THRESHOLD and STATS_CONTROL again, after which SETTINGS_RESET must read clear. The capture cut by the loss is counted in FRAMES_ABORTED with ABORT_CAUSE zero |
| RESET_N | SEARCH_BUSY set in a STATUS read just before the pulse, SETTINGS_RESET set and FRAME_NUMBER zero in the first frame after it, then the setup of power-up, reset values included, 50 us after the release |

After RESET_N the checks start again. The model runs with a `reset_n` event on the first frame captured after the reset, which starts the numbers at 0 with no reference, and the counters, TEXTURED_COUNT, LAST_VALID_FRAME and FRAME_NUMBER are compared only with frames and events after the release. A frame whose trigger came before the reset and whose output would have started after it is not expected at the output. PLL losses are not camera losses, so CAMERA_LOSSES must not count them, and the STATUS bits that they move (the PLL locks, CAMERA_PRESENT after PLL B, SDRAM_READY after PLL A) are not compared near them.

`tests/cases/top_reset_n_search_noreset` is reset_n_search with the `reset_n` event left out of the model run, so the frames after the reset are compared with numbers and references that go on from before it. It is not part of `ci` and must fail. It is run with `make -C tb/top SHORT_SCENARIOS=reset_n_search_noreset $PWD/build/top-tb/run/rtl/reset_n_search_noreset.log` from the top of the repository.

## Running

| Target | Result |
| --- | --- |
| `make -C tb/top ci` | Builds the short variant and runs the scenarios in parallel (JOBS, 12 by default), final line `N passed, N failed` counting scenarios |
| `make -C tb/top full` | The full-size run with search cycles, SDRAM bandwidth per phase and latency. FULL_SCENARIO=full_camera_loss runs the camera-loss scenario instead (`make top-tb-full-camera-loss`), and FULL_SCENARIO=full_burst the worst-load camera (`make top-tb-full-burst`) |
| `make -C tb/top coverage` | The short scenarios on a build with `--coverage-line`, summary of rtl/ in `build/top-tb/coverage/summary.txt` |
| `make -C tb/top mutant MUTATION=... MUTANT_FILE=...` | One edit (a sed expression) on a copy of rtl/, passes only when the scenario MUTANT_SCENARIO (nominal by default) fails more checks than on an unedited copy taken at the same moment |

Builds and logs go to `build/top-tb/`. A scenario log is `build/top-tb/run/VARIANT/NAME.log`, with PASS and FAIL lines and the scenario's result line at the end. The plusarg `+trace_lines=FROM:TO` (in ms) lists the length and the FLOW_DE, FLOW_HSYNC and FLOW_VSYNC clocks of every output line in that window, and `+time_limit_ms=N` replaces the simulated time limit that the scenario gives. The make variables `EXPECT_ROOT` and `RUN_ROOT` point a run at another copy of the model results and another log folder, and `VERILATOR_OPT` replaces the optimization flags of the C++ build, which the gate-level build sets to -O1. A run writes its log line by line, so a run stopped at its wall time limit keeps the checks it made. Extra plusargs can be given to a scenario run in PLUSARGS. `+rows=FILE` writes the level starts, the first and last pixel of every tile row and the level ends in core cycles, in the format of the core testbench's `--rows`, for `scripts/row_schedule.py`.

For every valid frame the log gives the time of each level start and of the last pixel of level-0 rows 0 and 1 in every tile, counted from the frame's last input line, and how long before their output lines those rows were complete. A valid frame had them in time, so the margin is noted and not checked.
