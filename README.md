# Flow co-processor

A SystemVerilog image for the Lattice ECP5-85F (LFE5U-85F, speed grade 8, CABGA381) that computes dense census block-matching optical flow at 1280x800 and 30 frames per second. Each camera frame is reduced to a three-level luma pyramid in a 32-bit SDR SDRAM and matched coarse to fine against the frame before, with 45 candidates per pixel from four seeds and the zero window, a parabola fit to quarter pels and a confidence code. The level-0 vectors go out on a 24-bit video port to the SoC, and an SPI slave gives the registers.

| Document | Content |
|---|---|
| doc/spec.rst | Algorithm rules, formats, frame schedule, camera loss, resets, clocks, crossings, SDRAM map, budgets |
| doc/interface.rst | Every pin, camera input, flow video timing and word, SPI frame, register map, concurrent requests, SDRAM interface budget |
| doc/tile.rst | The search tile and its band slice |
| doc/dma.rst | The DMA ports, arbitration, bursts and the SDRAM controller |
| doc/statistics.rst | The motion statistics unit: pipeline, snapshot transfer, resets and the four-region plan |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| doc/test_plan.rst | Every reset against every port it touches, the frame counter wrap, and the gaps |
| runs/ | Records of the runs that decided something, with their figures |

## Tests

`make ci` is the test command, and `.ci/run` calls it after installing what it needs. At commit 7873f92, which holds the RTL of the closing netlist, it passed all 16 stages in 13.2 minutes from a fresh clone with an empty HOME. It builds and tests the reference model, checks the pin file and the flow settings, runs the self-test of the routed-delay checks, lints the RTL, runs every unit testbench, the stream stage testbench and the top-level testbench on short frames (80 lines), synthesizes the whole design and packs it for the device, and checks that the planted faults of `tests/mutants.tsv` are caught. Top-level scenarios that fail are accepted only when `tests/known_failures.txt` lists them with a reason, and each of them is also in the known issues below.

`make full` makes the full-size results outside CI: the accuracy run on the full-length scenes, the top-level testbench on full 1280x800 frames with and without camera loss, place and route on four seeds, the pin ring and the out-of-context runs of the units. Every stage is redone when the content of its inputs changes, not their dates.

We keep `build/` as a symbolic link to a folder under /var/cache. It is not committed.

## Status

| Item | Result | Source |
|---|---|---|
| Model accuracy, textured level-0 vectors within 1 px | 99.41% over five full-length scenes (required 90%), and the share rises with the confidence code on every scene, 99.987% or more at code 7 | runs/accuracy-e91dc1d.md |
| Model unit tests | frame counter wrap, confidence steps and motion statistics included, all pass | commits 15b4e4c, e3bf9f6, f88301b |
| Pin file against the package data | 115 pins, 0 errors, 12 bad copies caught | commit 7960f73 |
| Pin ring on the real pins | every product I/O register in its I/O cell, all clocks met | commit 7960f73, tests/pinring |
| Tile testbench (every cost, winner, fit and output against the model, and the tile's own checks) | 11 of 11 CI and 12 of 12 full cases pass, 3 of 3 with the carry-cell census, census proof passes | commit 97ed390, tb/tile/README.rst |
| Core testbench (every stored vector and level-0 result) | 197 checks pass at 40 lines, 109 of them in directed cases of trigger timing, resets and a stalled flow port, and the four-state run of core_top passes | commit 30bd8cd, runs/defects-4ea0c32.md |
| Memory, capture, control and output testbenches | all pass (mem 17 checks and 10 of the search-port resets, cam 255, ctrl 382 checks with the statistics window and FLOW_WRITE_OVERRUNS, 21 output cases), each catches its planted faults, the reset faults of doc/test_plan.rst included | mem at commit 30bd8cd; cam, ctrl and out at 8ef2b4c (their RTL has not changed since) |
| Predictor loop | 12 cycles at R = 2, the four tiles alone 126.4 to 139.0 MHz against 120 with 13,192 to 13,797 logic cells (one placement of tile 1 at 5c18837 missed with 118.85 MHz) | synth/ooc/search_tile.md, four tiles |
| Whole design, logic cells | 70,414 of 83,640 (84%), 48,871 flip-flops, 195 of 208 block RAMs | placement of commit 30bd8cd, runs/pnr-7.md |
| Whole design, place and route | every clock met on all four seeds, the committed seed 1 included, routed with the real clocks (floorplan, router1): core_clk 94.84, 100.82, 104.11 and 102.11 MHz against 90, mem_clk 142.21, 147.91, 134.70 and 143.04 against 133.33, ctrl_clk 106.10 to 116.06 against 50, OSC_48M 91.46 to 95.66 against 48, CAM_PCLK 83.56 to 89.14 against 48; bitstream packs (seed 1). The netlist before, 96336b3, met every clock on seeds 1, 2 and 4 and missed mem_clk on seed 3 with 132.73 MHz | commit 30bd8cd (runs N) and 96336b3 (runs M), runs/pnr-7.md |
| Top-level testbench on short frames (80 lines, every FLOW_D word and stored vector against the model, every register and interrupt source, pyramid buffers) | 14 of 14 scenarios pass, every valid frame's statistics window compared with the model, with the pin-level camera-loss check on 4 returns in clock_stop, lock_drop and free_run_return | commit 30bd8cd, runs/stats-tb-1.md |
| Three full 1280x800 frames through the pins, word for word against the model | pass, 43 checks with the statistics window of each valid frame, latency 31.34 ms against 50 ms, search cycles 112,920, 419,849 and 2,261,624 per level, SDRAM 307 and 326 MB/s in levels 2 and 1 | commit 05969f3 (RTL of 30bd8cd), runs/full-size-sims-05969f3.md |
| Camera loss and return at 1280x800 through the pins (CAM_PCLK stopped 110 ms, CAM_LOCK low during a level-0 search) | pass, frames keep coming invalid during each loss, valid flow from the second complete frame after each return with no host write, 4 valid frames word for word at 31.34 ms | commit 05969f3, runs/full-size-sims-05969f3.md |
| Routed-delay checks of crossings and hold | on all four seeds of 30bd8cd and of 96336b3: hold met in every domain (+0.031 ns or more after the assumed 0.30 ns skew), all 18 crossing pairs within their bound, the worst mem to core pair 3.01 to 3.85 ns against 7.5 on 30bd8cd; self-test passes | commit 30bd8cd, runs/pnr-7.md, scripts/check_timing.py |
| Motion statistics unit (whole frame) | built in out and ctrl; out of context, out_top 103.49 MHz against 48 and 2,038 LUT4 (1,626 before), ctrl_top 126.79 MHz against 50 and 1,485 LUT4 (1,617 before); whole design packs with 195 of 208 block RAMs and 69,321 TRELLIS_COMB; the window is compared with the model in every short top-level scenario | doc/statistics.rst, runs/stats-1.md, runs/stats-tb-1.md |
| Line coverage of rtl/ by the top-level scenarios | 97.2% (2,658 of 2,734 lines) against 90% | `make -C tb/top coverage` on commit a3ab4ec |

## Known issues

Each item gives what is missed or not built, and why.

1. **Logic cells.** The whole design places with 70,414 of 83,640 logic cells (84%), 48,871 flip-flops and 195 of 208 block RAMs (commit 30bd8cd, runs/pnr-7.md), against about 62,000 cells in the estimate. Four attempts to cut it are recorded: the cost lane rework (97% from 115%), a gated band selection that missed timing and was reverted (runs/band-area-1.md), the seed stores in block RAM and the vector unpacker (90%, runs/area-3.md), and the tile's local logic (81%, runs/area-4.md). Since 09d11c1 (68,750 cells), the stream stages, the per-tile pass settings, the statistics unit and the reset copies added about 1,700 cells.
2. **Timing margins are thin.** Every clock is met with hold on all four seeds of commit 30bd8cd, mem_clk on seed 3 by only 1.0% (134.70 MHz, runs/pnr-7.md). The netlist before it, 96336b3, met every clock on seeds 1, 2 and 4 and missed mem_clk on seed 3 with 132.73 MHz against 133.33, on a path from the memory unit's single reset copy across the die to the arbiter, which 30bd8cd splits into a copy per port. core_clk now stops at 94.84 to 104.11 MHz on the predictor loop of a search tile, 70 to 73% of it routing, a margin of 5 to 16%. Router1 with the real clocks takes 1.3 to 3.3 hours a seed, and router2 does not converge on this design. Three attempts are recorded: f477c35 (60.84 MHz, a routing step that timed no clock, runs/pnr-5.md), 09d11c1 (89.75 MHz, runs/pnr-6.md) and 96336b3 and 30bd8cd (runs/pnr-7.md).
3. **Hold timing** is met in every domain of all four seeds of 30bd8cd and of 96336b3, with 0.031 ns or more to spare, by scripts/check_timing.py from the routed SDF with an assumed clock skew of 0.30 ns, because the ECP5 data sheet figure was not found. The speed grade 8 database has no hold figure for about 4,400 read-port inputs of the 36-bit block RAMs and 112 SDRAM output DDR inputs, which are therefore not checked. nextpnr-ecp5 prints hold violations only inside a clock and gives the clock network no delay.
4. **Block RAM FIFO crossings are not timed.** scripts/check_timing.py bounds every crossing path by the smaller of the two periods, traced through the routed SDF because nextpnr gives no path for a distributed RAM written in one domain and read in another. On all four seeds of 30bd8cd and of 96336b3 every one of the 18 domain pairs meets it, the worst mem to core pair at 2.81 to 5.31 ns against 7.5 ns (runs/pnr-7.md). The internal crossings of 22 block RAM FIFOs are not timed and rest on their Gray-coded pointers.
5. **SDRAM pad timing** is not timed by nextpnr. The SDRAM_CLK phase (157.5 degrees) comes from the interface budget, whose ECP5 and board figures are assumed. The top-level testbench models the assumed 4.0 ns output delay and 0.5 ns board delay.
6. **DRIVE on 1.8 V pins** is not set by the Trellis bitstream tools, so the 31 flow and host outputs keep the device default drive. The LPF still states DRIVE=8.
7. **Levels 2 and 1 exceed their budget.** Three full frames pass through the pins word for word (runs/full-size-sims-05969f3.md), but levels 2 and 1 take 5.92 ms against the specification's 5.33 ms (5.87 ms with the memory stretch), because each tile row spends 9 warm-up and fit periods. D = 8 ms still leaves 1.8 ms. Camera loss and return ran at full size on the closing RTL (runs/full-size-sims-05969f3.md), and resets run only on 80-line frames.
8. **Gate-level and four-state runs are partial.** The smoke bench (`make gate-smoke`, tb/gate/README.md) runs the synthesized netlist of the short-frame parameter set in Verilator and passes its 12 checks on commit 05969f3: the registers over SPI, the SDRAM initialization and one free-running frame compared clock by clock. It runs no search, and no top-level scenario was run to its end on the netlist, because the netlist simulates about 3 us of device time per second. The four-state run of the whole design (`make four-state`, repeated on commit 05969f3) passes with no X or Z on the 15 control outputs from 30 us after reset, keeping the initial values that the RTL declares for configuration, but it starts no search in its 106 us. `unit_rst` of core_top and the tiles' copies of it had neither reset nor initial value and loaded an unknown into the descriptor numbers at the first clock edge. They now start at 1. A four-state run of core_top alone with stand-in tiles (`make -C tb/core four-state`, part of `make core-tb`) found the unknown descriptors 133 cycles after reset and passes since (runs/defects-4ea0c32.md). Yosys maps the initial value to REGSET=SET with GSR disabled. That the device loads it so at configuration is assumed, as for the other declared initial values, and was not tried on a device. The smoke bench and the whole-design four-state run take longer than CI allows and run outside it. Line coverage of rtl/ from the short-frame scenarios is 97.2% (2,658 of 2,734 lines), with the band slice lowest at 73.2%.
9. **Short frames use a longer D.** At 80 lines the level-0 pass takes about 2.5 ms, because the band prefill weighs more in a short frame, so the short-frame runs use D = 1.8 ms and a 140-line camera frame. At full size the level-0 pass takes about 1,618,000 cycles unpaced (18 ms) and is paced by the 23.3 ms output.
10. **The frame counter wrap is tested only from a forced start.** The model test, the capture testbench and the top-level scenario frame_wrap cross 65531 to 0 with the pyramid and flow buffers compared, but each deposits the counter near the wrap, which the device cannot do, because 65,532 frames cannot be simulated (doc/test_plan.rst). frame_wrap found frame 0 matched against its own pyramid buffer, because the sequencer took the reference buffer as mod3(n - 1) and 65535 mod 3 is 0. That is fixed.
11. **Frames are lost at trigger periods below about 30.9 ms**, because a search ends at the next trigger and runs at most 16 rows ahead of the output (specification, output frames).
12. **Search-port resets are tested below the top level only.** The five search ports now take their own client reset input of mem_top (`core_port_rst`), while the trigger crossing and the mem reset flag keep the core reset alone, so the sequencer no longer masks the flag (specification, resets). Before, a trigger in the 16 cycles of a search-port reset was lost and counted in TRIGGERS_LOST, and a mem reset inside the 24 masked cycles was missed. tb/mem `port-reset` and the directed cases of the core testbench show both fixed, but no top-level scenario places a trigger or a mem reset inside a search-port reset. The new reset input is placed and routed since runs/pnr-7.md.
13. **Flow write overruns are tested in the core testbench only.** A flow write port stalled for about two tile rows used to let a row overwrite a segment the port had not taken, and the pass then never finished. The flow writer now flags it in hardware before the write, gives up the flow of the pass, and counts it in FLOW_WRITE_OVERRUNS with IRQ_STATUS bit 8. The next frame drops its temporal seeds, and a search in level 2 or 1 is aborted (specification, flow write overrun). The core testbench stalls the flow port in levels 0 and 1, but no top-level scenario stalls the SDRAM that long. The flag is conservative: a segment whose last two words are already read into the writer's skid, but not yet taken by the port, still counts.
14. **Accuracy misses** concentrate at object boundaries (14% of boundary vectors miss) and on the card layer of the brightness scene near its peak speed of about 17.5 by 5.75 px per frame (frames 25 to 36). Its misses are search failures: in frame 30, 9,061 of the card's 10,238 misses have a lower block cost within 1 px of the truth than their winner, which no seed reached, and the failure starts at level 2 with or without temporal seeds. The brightness step at frame 30 is not the cause, because the scene without the step has 19,309 misses in frame 30 against 19,007 with it. The step saturates about 0.8% of the pixels at 255, which destroys their texture in the scene itself and raises the misses with a clipped pixel in the census window from 90 in frame 29 to 959 in frame 30. Neither is fixed (runs/accuracy-e91dc1d.md).
15. **The output unit's out-of-context run** needs its 20 block RAMs fixed to one row, because the static placer does not legalize them otherwise. The whole design placed without that.
16. **SPI_MISO** is valid about 80 ns plus the pad delay after the SPI_SCLK falling edge, against 125 ns at the 4 MHz maximum, a thin margin.
17. **Two shortcuts of the smaller tile are checked in simulation only, and the tiles meet 120 MHz with little margin.** The next column of a left-offset candidate is taken as its center column, and a row context that is not running reads luma rows below the image without the clamp. Tile assertions check both in every tile, core and top-level run (tb/tile/README.rst, checks in the tile). Each failed on a planted fault and holds on the 11 CI cases and the 12 cases of the `full` suite, but only on the inputs that the tests reach. The carry-cell census compares are proven equal to the plain compare on the tile as synthesis reads it (`make -C tb/tile equiv`). All four tiles were run out of context at three commits (synth/ooc/search_tile.md). At 97ed390 they reach 126.44 to 139.04 MHz against 120. At 5c18837, with the same logic as c16ef29 and a mapping that differs by 25 cells, one placement of tile 1 reached 118.85 MHz on the predictor loop's winner compare and fetch multiplexer, 73% of it routing, while seeds 2 and 3 of that netlist reach 132.73 and 134.01 MHz.
18. **A trigger in the cycle that ends WAIT_PORTS is tested in the core testbench only.** Such a trigger used to send the state to IDLE with pending set, so `search_busy` stayed high and the frame was not searched, and with a search pending it kept busy high after the search. That cycle now starts the search and clears pending. The core testbench places the trigger one cycle before, in and one cycle after the last cycle of the port wait, with and without a pending search, and each frame is searched and matches the model. No top-level scenario aims at that cycle.
19. **No simulation of the routed netlist with its delays.** The three full frames, the full-size camera loss, the gate smoke bench and the four-state run were repeated on the closing RTL (commit 05969f3, RTL of 30bd8cd, runs/full-size-sims-05969f3.md), but the smoke bench runs the synthesized netlist of the short-frame parameter set without delays, and the routed netlist is checked only by nextpnr's timing and scripts/check_timing.py. No SDF-annotated simulation was run.
20. **Three interrupt sources are raised at the top level only by forcing their event.** Short frames cannot bring two triggers within one locked frame, and a dropped pyramid frame or a lost trigger needs a fault in mem, so the register sweep of the nominal scenario forces `trigger_ignored`, `pyramid_frame_dropped` and `trigger_lost` for one cycle (tb/top/README.md). The path from each event to its counter, IRQ bit and HOST_IRQ_N is simulated, but the detection of a lost trigger in mem_top is not run by any testbench.
21. **The return of the camera is counted after 1 ms of steady lock and clock.** The specification declares the camera returned only when CAM_LOCK has been high and the heartbeat has toggled for 1 ms, and the pin-level camera-loss check takes the return 1.05 ms after CAM_LOCK rises and CAM_PCLK runs. A frame whose CAM_VSYNC comes sooner is not captured, so valid flow then comes with the third complete frame after CAM_LOCK rises. In lock_drop the lock returns 0.57 ms before frame 2, and frame 4 is the first valid one. Counted from the pins without that 1 ms, the customer's two frames would be missed in that case.
22. **Reset tests left open.** RESET_N in mid-traffic is tested only in the unit testbenches, because the top-level checks and the model know a single RESET_N. The behavioural PLL keeps LOCK high once locked, so a PLL lock loss is made only in stats_ctrl, which forces the LOCK output of PLL B low inside a statistics pass. PLL B clocks ctrl as well as core, so its loss resets the register file, while the specification says only RESET_N resets ctrl, and what it must do is not stated. The reset tests found and fixed two faults besides the wrap: a read whose first SCLK pulse fell in the ctrl reset was taken shifted by one bit as a write of zero to CONTROL, and a frame whose VSYNC edge came in the first cycles after a cam reset was lost. The full-frame, camera-loss, gate-level and four-state runs pass on the closing RTL, which holds these fixes (runs/full-size-sims-05969f3.md).
23. **The motion statistics unit is verified at the top level on short frames only.** The whole-frame unit (rtl/out/motion_stats.sv, rtl/ctrl/stats_registers.sv) is compared with the model's snapshot of every valid frame in all short scenarios, and the scenarios stats and stats_ctrl drive the resets of the design review (runs/stats-tb-1.md). An out reset inside the pass is not covered. The full-size run compares the window of its three valid frames (runs/full-frames-56a26d0.md), and the gate-level runs do not include the statistics checks. Its measured size, 415 LUT4 in out and 100 in ctrl, is above the plan's 266 and 80. The four-region version is not built, and its estimated growth keeps only 23 LUT4 below a tenth of the statistics unit (specification, Motion statistics).
24. **A crossing can still send for three source cycles into a reset of its far side.** Since the ready and valid of cdc_handshake are registers, the far side's reset reaches them one cycle later than before. A word sent in that window is dropped on arrival, as the specification now states, but a trigger dropped so is not counted in TRIGGERS_LOST, and no testbench places a trigger or descriptor in those cycles (review row R26). The fix of review row R24 (a port trading with a stream unit already in reset on a search abort) is guarded by an assertion in flow_top that runs in every scenario, but no short scenario aborts a search with a trigger, and the assertion did not fire on a copy with the old reset order in soft_core or mem_vblank, so it has not been seen to catch that fault.
