# Flow co-processor

A SystemVerilog image for the Lattice ECP5-85F (LFE5U-85F, speed grade 8, CABGA381) that computes dense census block-matching optical flow at 1280x800 and 30 frames per second. Each camera frame is reduced to a three-level luma pyramid in a 32-bit SDR SDRAM and matched coarse to fine against the frame before, with 45 candidates per pixel from four seeds and the zero window, a parabola fit to quarter pels and a confidence code. The level-0 vectors go out on a 24-bit video port to the SoC, and an SPI slave gives the registers.

This is release 1.0 with the mend of its RTL (runs/rtl-mend-1.md) and three timing steps after it (runs/pnr-10.md, runs/pnr-11.md). The RTL of the figures below is that of commit d91c4db unless a row names an older commit whose RTL of that unit is the same, and the tests and scripts are those of the commit each row names. Every figure comes from `make full` stages and `make ci` run from clean checkouts with an empty build/ (runs/signoff-timing-2.md). VERSION and the VERSION register still read 1.0 (0x00010000), see the known issues.

| Document | Content |
|---|---|
| doc/spec.rst | Algorithm rules, formats, frame schedule, camera loss, resets, PLL lock loss, clocks, crossings, SDRAM map, budgets |
| doc/interface.rst | Every pin, camera input, flow video timing and word, SPI frame, register map, concurrent requests, I/O timing budgets, drive strength |
| doc/handoff.rst | Pin and bank plan, clock and reset plan, floorplan, resources, timing, assumed figures, rebuild |
| doc/pin_table.rst | The frozen pinout |
| doc/tile.rst | The search tile and its band slice |
| doc/dma.rst | The DMA ports, arbitration, bursts and the SDRAM controller |
| doc/statistics.rst | The motion statistics unit |
| doc/design_review.rst | Faults found in the plan and later, their fixes and the tests that cover them |
| doc/test_plan.rst | Every reset against every port it touches, the camera return, PLL lock loss, the gaps and the planted faults |
| runs/ | Records of the runs that decided something, with their figures |

## Tests

`make ci` is the test command, and `.ci/run` calls it after installing what it needs. It builds and tests the reference model, checks the pin file and the flow settings, runs the self-test of the routed-delay checks, lints the RTL, runs every unit testbench, the stream stage testbench and the top-level testbench on short frames (80 lines, 29 scenarios), the check that every clock crossing's synchronizer is fed from a register and the cases of the known-failure gate, synthesizes the whole design and packs it for the device, and checks that the planted faults of `tests/mutants.tsv` are caught. A failed check is accepted only when `tests/known_failures.txt` lists its whole FAIL line with a reason, and each such check is also in the known issues below. The list is empty.

`make full` makes the full-size results outside CI: the accuracy run on the full-length scenes, the top-level testbench on full 1280x800 frames (three frames, camera loss and return, and the SDRAM at its worst load), the SDRAM board corners, place and route on four seeds with the routed-delay, resource and drive checks, the pin ring, the out-of-context runs of the units, the gate-level smoke bench and searched frames on the netlist, the four-state run and line coverage. Every stage is redone when the content of its inputs changes, not their dates. With -j the four seeds of place and route run side by side, as `make -j4 pnr` ran them. The stages of `make full` for the RTL of d91c4db ran as separate commands in clean checkouts, and `make -j full` has not been run as one command (runs/signoff-timing-2.md).

We keep `build/` as a symbolic link to a folder under /var/cache. It is not committed.

## Status

| Item | Result | Source |
|---|---|---|
| Model accuracy, textured level-0 vectors within 1 px | 99.41% over five full-length scenes (required 90%), and the share rises with the confidence code on every scene | `make accuracy` (1647f91), runs/accuracy-e91dc1d.md |
| Place and route on four seeds (RTL of d91c4db) | Every clock met on all four seeds, the committed seed 1 among them. core_clk 105.19, 109.41, 101.82 and 105.75 MHz against 90, mem_clk 161.66, 159.03, 152.53 and 160.90 against 133.33, ctrl_clk, OSC_48M and CAM_PCLK at least 1.61 times their clock. Bitstream of seed 1 packs, sha256 9bb10747...88a86cd1. No ECO or hand placement is used | `make -j4 pnr`, runs/pnr-11.md |
| Routed-delay checks | On all four seeds: all 18 crossing pairs within the smaller period, all 17 Gray pointers of the 7 dual-clock buffers within their bound and skew, hold met in every domain by +0.057 ns or more after an assumed clock skew of 0.30 ns | scripts/check_timing.py, runs/pnr-11.md |
| Logic and block RAM | 70,459 of 83,640 logic cells (84%), 49,199 flip-flops, 195 of 208 block RAMs, against an estimate of 61,700 LUTs and 184 block RAMs | runs/pnr-11.md, doc/handoff.rst |
| Rebuild of the bitstream | a second build of seed 1 from a fresh clone of d91c4db gives the same netlist, bitstream and SDF byte for byte | runs/pnr-11.md |
| Out-of-context units | The four search tiles 130.87 to 138.29 MHz against 120 (08cb232, tile RTL unchanged since), capture 94.65 against 64 and out 105.39 against 64 (1647f91, RTL unchanged since). Shared core logic 128.11 against 120 (d91c4db), mem 189.4 against 177.8 (75153ee, mem RTL unchanged since), ctrl 121.45 against 67 (c11e2c2) | `make ooc`, runs/signoff-timing-2.md |
| Pins | 115 pins against the package data, 0 errors, 12 bad copies caught. Pin ring on the real pins with every product I/O register in its I/O cell, all clocks met | `make pins`, `make pinring` (2e04e4b) |
| Clock crossings in the RTL | every d input of the 134 cdc_sync instances is driven by a register, a pin, a PLL lock or a constant | `make crossings` |
| Top-level testbench on short frames (80 lines, every FLOW_D word and stored vector, every register, interrupt and statistics window against the model) | 29 of 29 scenarios pass, pll_core_loss among them. The camera return is checked from the pins on every return, with no allowance beyond the 20 us settling time | `make ci`, doc/test_plan.rst |
| Unit testbenches | model 794 checks, mem 25 (with the trigger time after each frame end) with the port-reset (10) and clock-stop (6) benches and the arbiter's equivalence proof, cam 331, ctrl 429, out 28 cases, core 215, tile 11 of 11, stream stage and band slice pass, and each catches its planted faults | `make ci`, `make -C tb/mem check` |
| Known-failure gate | 31 cases, among them a scenario that dies before its result line and a new fault on a listed line, each failing the gate | `make known-failures-test`, runs/known-failures-gate-1.md |
| Planted faults | 4 of 4 caught (pins, flow settings, ctrl and out RTL) | `make mutants` |
| Three full 1280x800 frames through the pins, word for word against the model | pass, 44 checks, latency 31.34 ms against 50 ms, levels 2 and 1 in 112,920 and 419,849 core cycles (5.92 ms), SDRAM 307 and 326 MB/s in levels 2 and 1 | `make top-tb-full` (d91c4db) |
| The same with the capture at its highest rate during levels 2 and 1 | pass, 44 checks, levels 2 and 1 in 5.92 ms, SDRAM 361 and 389 MB/s | `make top-tb-full-burst` (d91c4db), runs/schedule-1.md |
| Camera loss and return at 1280x800 (CAM_PCLK stopped 110 ms, lock back 40 us before CAM_VSYNC, lock back 5 us after one) | pass, 96 checks, valid flow from the second complete frame after each return counted from the pins, with no host write | `make top-tb-full-camera-loss` (d91c4db) |
| SDRAM board corners | the four corners of the SDRAM budget pass, and two delays outside it fail on read data, as they must | `make top-tb-io-corners` (d91c4db), runs/io-corners-1.md |
| I/O budgets | camera, flow, SPI and SDRAM budgets with every assumed figure marked, SPI_MISO setup margin 15.9 ns at 4 MHz, SPI_CS_N 5 ns before the first and 25 ns after the last SPI_SCLK rise, SDRAM_CLK at 157.5 degrees with READ_LATENCY 10 | doc/interface.rst |
| Gate-level netlist (short-frame parameter set) | smoke bench passes 12 checks. gate_frames passes 36 checks through two searched, valid frames, with every FLOW_D word, stored vector and statistics window against the model | `make gate-smoke`, `make gate-frames` (74b4f59, RTL of d91c4db) |
| Four-state run of the whole design (Icarus) | passes, no X or Z on the 15 control outputs from 30 us after RESET_N | `make four-state` (74b4f59, RTL of d91c4db) |
| Line coverage of rtl/ by the short scenarios | 97.7% (3,070 of 3,142 lines) against 90% | `make coverage` (74b4f59, RTL of d91c4db) |
| CI | 18 of 18 stages pass from a fresh clone with an empty HOME in 24.0 minutes, on a machine that was also running place and route (74b4f59, whose RTL is that of d91c4db) | `.ci/run` |

## Known issues

Each item gives what is missed, not built or not tested, and why.

1. **Logic cells.** The whole design places with 70,459 of 83,640 logic cells (84%), 49,199 flip-flops and 195 of 208 block RAMs (d91c4db, runs/pnr-11.md), against about 61,700 LUTs and 184 block RAMs in the estimate. Per unit, the search tiles with their band slices take most of the excess (runs/pnr-11.md, hand-off document). Four attempts to cut it are recorded: the cost lane rework (97% from 115%), a gated band selection that missed timing and was reverted (runs/band-area-1.md), the seed stores in block RAM and the vector unpacker (90%, runs/area-3.md), and the tile's local logic (81%, runs/area-4.md). The stream stages, the per-tile pass settings, the statistics unit and the reset copies added about 1,700 cells since.
2. **The core and memory margins rest on the floorplan.** On the RTL of d91c4db every clock is met on all four seeds, with core_clk 101.82 MHz or more and mem_clk 152.53 MHz or more (runs/pnr-11.md). The 13 to 22% of core_clk margin depends on the floorplan keeping each tile's seed unpackers and result buffer in its quadrant, and on the predictor loop, which now spends its spare cycle between the running winner and the next fetch. Earlier layouts were limited inside the tiles on most seeds, and seed 3 of 2e04e4b missed core_clk with 86.09 MHz (runs/pnr-10.md). core_clk is now limited by the shared core logic on three seeds (the flow writer's segment RAM, the reference census) and by a tile's seed arithmetic on the fourth, 9.14 to 9.82 ns. mem_clk on seed 1, 161.66 MHz, stays below the 169.52 MHz of release 1.0. Router1 with the real clocks takes 2 to 3 hours a seed on a loaded machine, and router2 does not converge on this design (runs/pnr-5.md). Earlier attempts to widen the core margin are recorded: f477c35 (60.84 MHz, runs/pnr-5.md), 09d11c1 (89.75 MHz, runs/pnr-6.md), 96336b3 and 30bd8cd (runs/pnr-7.md), and c11e2c2 and 2e04e4b (runs/pnr-10.md).
3. **Hold rests on an assumed clock skew.** scripts/check_timing.py checks hold from the routed SDF with a clock skew of 0.30 ns, because no skew figure was found in the ECP5 documents that could be searched or in the Trellis timing database, which gives the global clock network no delay. The worst slack by endpoint distance is in runs/pnr-11.md. The speed grade 8 database has no hold figure for about 4,400 read-port inputs of the 36-bit block RAMs and the 112 SDRAM output DDR inputs, so their hold is not checked, and no data sheet figure for them was available.
4. **The I/O budgets rest on assumed figures.** nextpnr does not time the pins against the parts outside. The four budgets of the interface document take the ECP5 cell and pad delays from the Trellis database, but the clock network delay, the skew and every figure of the deserializer, the SoC and the SDRAM part are assumed (hand-off document, assumed figures). The camera budget does not close with the assumed 1 ns of deserializer hold: the inputs must stay stable 3.15 ns after the rising CAM_PCLK edge, which a deserializer that launches on the falling edge gives. The SDRAM board corners pass and two delays outside the budget fail (runs/io-corners-1.md), with the read setup at the slowest corner only 0.11 ns.
5. **The 1.8 V outputs keep the default drive.** The Trellis bitstream tools set DRIVE only on 3.3 V pins, so the 31 LVCMOS18 outputs get the default of the standard, read back from the bitstream with no DRIVE bits set (runs/drive-readback-1.md). Its value, taken as 8 mA, is assumed.
6. **Gate-level runs are limited.** The smoke bench and gate_frames run the synthesized netlist of the short-frame parameter set in Verilator, without delays, outside CI. The netlist keeps no internal names, so the scenarios that force or deposit internal signals cannot run on it (nominal with its register sweep, stats_ctrl, frame_wrap, reset_release, the PLL lock-loss and RESET_N scenarios). The four-state run of the whole design keeps the initial values that the RTL declares. That the device loads them at configuration, with GSR disabled, is assumed and was not tried on a device.
7. **No simulation of the routed netlist with its delays.** Only the full-size netlist is routed, and a short-frame netlist would need its own place and route of 1.3 to 3.6 hours. Verilator ignores SDF, and Icarus 13, which annotates it, does not take the 39 DPI imports of the top-level testbench and did not finish compiling the netlist in 32 minutes. The Yosys cell library has no models of TRELLIS_RAMW, IOLOGIC and SIOLOGIC for the delays to go to (runs/gate-frames-c14514f.md). The routed netlist is checked by nextpnr's timing and scripts/check_timing.py only.
8. **The mended image reads the version of release 1.0.** VERSION and the VERSION register (0x00010000) were not changed with the mend, so a host cannot tell the mended image from release 1.0 by the register. The timing steps kept it too, because a new version would have been a change beyond timing. The next release should carry a new minor version.
9. **Review rows without a covering test or with part of one.** R27 (a loss of PLL B after SOFT_RESET writes), R28 and R29 (a loss of PLL B while CAM_PCLK is stopped), R32 and R33 (CAM_LOCK and CAM_PCLK changing together), R35 (a loss of PLL B inside an SPI frame) and R37 (a lock drop in the vertical blanking while a trigger waits) are fixed in the RTL or stated in the specification, but no test places those phases. R30 is fixed and watchdog_race places one restart 0.58 us before the watchdog's timeout, but the sweep from 60 to 66 us is not run at the top level. R42, the late grant after a port cancel, is tested in the memory and core testbenches only: 39 top-level variants of short trigger periods did not make release 1.0 fail at the pins, and the ports' two-cycle stale window is reached only by a planted fault, because the mended arbiter drops the request first. PLL lock loss is run with the PLL outputs running, which is assumed, since no description of an unlocked ECP5 PLL's outputs was found.
10. **Short frames use a longer D.** At 80 lines the level-0 pass takes about 2.5 ms, because the band prefill weighs more in a short frame, so the short-frame runs use D = 1.8 ms and a 140-line camera frame. At full size the level-0 pass is paced by the 23.3 ms output.
11. **The frame counter wrap is tested only from a forced start.** The model test, the capture testbench and the top-level scenario frame_wrap cross 65531 to 0, but each deposits the counter near the wrap, because 65,532 frames cannot be simulated (doc/test_plan.rst).
12. **Frames are lost at trigger periods below about 30.9 ms**, because a search ends at the next trigger and runs at most 16 rows ahead of the output (specification, output frames). short_blanking cuts the vertical blanking and loses 3 of 5 frames at 80 lines, as the bound predicts.
13. **Search-port resets, flow write overruns and the trigger in the last cycle of WAIT_PORTS are tested below the top level only.** The core testbench and tb/mem place a trigger or a mem reset inside a search-port reset, stall the flow port for two tile rows, and place a trigger in, before and after the last cycle of the port wait, and each case passes. No top-level scenario aims at those cycles, because the pins cannot place an event to the core cycle.
14. **Two interrupt sources are raised at the top level only by forcing their event.** close_triggers raises TRIGGER_IGNORED from the pins. FRAME_DROPPED and TRIGGER_LOST need a fault in mem, so the register sweep of nominal forces `pyramid_frame_dropped` and `trigger_lost` for one cycle. The detection of a lost trigger in mem_top is run by the memory testbench.
15. **A crossing can still send for three source cycles into a reset of its far side.** A word sent in that window is dropped on arrival, and such a trigger is not counted in TRIGGERS_LOST, as the specification states. The memory testbench places core and out resets 0 to 4 cycles before a trigger and mem resets 0 to 4 cycles before a descriptor (review row R26).
16. **Accuracy misses** concentrate at object boundaries (14% of boundary vectors miss) and on the card layer of the brightness scene near its peak speed of about 17.5 by 5.75 px per frame (frames 25 to 36). They are search failures, which start at level 2 with or without temporal seeds. The brightness step saturates about 0.8% of the pixels and destroys their texture. Neither is fixed (runs/accuracy-e91dc1d.md).
17. **The output unit's out-of-context run** needs its 20 block RAMs fixed to one row, because the static placer does not legalize them otherwise. The whole design places without that.
18. **Two shortcuts of the smaller tile are checked in simulation only.** The next column of a left-offset candidate is taken as its center column, and a row context that is not running reads luma rows below the image without the clamp. Tile assertions check both in every tile, core and top-level run (tb/tile/README.rst), but only on the inputs that the tests reach.
19. **The motion statistics unit is compared at the top level on short frames** in every scenario, at full size on the valid frames of the three full-size runs, and on the netlist in gate_frames. An out reset against a single word of the pass is tested in the output testbench only, because the pins cannot place it, and the ctrl half of review row R19 is not simulated. Its size, 415 LUT4 in out and 100 in ctrl, is above the plan's 266 and 80. The four-region version is not built.
20. **The trigger bound under search traffic is checked in part.** The top-level testbench allows the trigger 50 us after the last input line when the search of the frame before still runs as the capture ends, and 10 us otherwise, as the specification's frame schedule derives. The gate-level runs keep 10 us for every frame, because the netlist has no search-busy signal, and no scenario loses the camera while a search runs at a capture end, so the 50 us case of the camera-loss check is never reached. The 50 us bound is derived, and the largest delay the scenarios show is below 11 us. The memory testbench times every core trigger from its frame end entry, with 10 us while the search ports are idle and 56 us under its own search traffic, whose rows are longer than the specification's bound assumes.
21. **A crossing FIFO's write side does not wait for a read side with a stopped clock.** The mend makes every read side wait after its reset for the write side's clear, which covers the pyramid FIFO with CAM_PCLK stopped. The mirror case, a write-side reset while the read clock is stopped, is not handled, because no FIFO in the design is read on a clock that can stop.
22. **Whole-line entries of the known-failure list go stale.** An entry takes a failed check only when it equals the check's whole FAIL line, which closes the waiver of a new fault on a listed line, but a line carries run values (times, counts), so an entry must be renewed when the timing of the design changes. The gate then fails rather than passes. An RTL $error under Verilator exits with status 1, as a scenario with failed checks does, so the gate tells them apart by the result line alone (runs/known-failures-gate-1.md).
23. **`make -j full` has not been run as one command.** The stages of this sign-off ran in clean clones side by side, at the commits their rows name (runs/signoff-timing-2.md).
24. **The arbiter's equivalence proof needs the repository history.** `make -C tb/mem equiv` proves the arbiter equal to its form at 6d04ec4, which it reads with git, so it runs in a full clone and in `make -C tb/mem check`, not in CI's memory stage. A shallow clone fails it rather than passing it.
