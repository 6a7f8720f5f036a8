Design review
=============

The plan was worked through with concrete cases before design, and again later. Each row is a fault that a case showed, the fix that the specification now carries, and the test or run that must cover it. The status column says whether that test exists and what it gave.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - CAM_PCLK stops at line 400. No trigger ever reaches the output, which then waits in blanking and sends no frames. A cam reset could also fake a frame-end event and start a search of a half-written buffer.
     - Fatal
     - Camera lost and returned go from ctrl to core and out. The output free-runs invalid frames after 1.05 periods without a trigger. Only complete frames produce a trigger, and triggers carry the frame number.
     - Top-level test that stops CAM_PCLK and drops CAM_LOCK during capture, search and output for several frame periods
     - Top-level clock_stop and lock_drop pass on 80-line frames. At 1280x800, CAM_PCLK stopped for 110 ms from the middle of a capture and CAM_LOCK low during a level-0 search pass, and the pin-level camera-loss check finds invalid frames at most one free-running period apart through each loss (runs/camera-loss-8d4880e.md). Repeated on the 10 us return of bb88be3 with the lock back 40 us before CAM_VSYNC and 5 us after it, passing (runs/camera-loss-6edebfd.md)
   * - R2
     - An out reset at T+5 ms moves the output slot to T+41.8 ms. A paced search then stalls past the next frame, its lines leave up to 65 ms after T marked valid, and the next capture overwrites the reference.
     - Fatal
     - The search of frame t ends, complete or aborted, by the trigger of frame t+1. Result rows carry the frame number and the output discards rows of other frames.
     - Top-level tests of an out reset and of a stalled SDRAM during level 0, checking the 50 ms limit and that no stale row goes out valid
     - Top-level soft_out passes on 80-line frames. Full frames meet 31.34 ms against 50 ms (runs/full-frames-534ad6f.md)
   * - R3
     - The watchdog resets cam, which clears the heartbeat it watches, so capture never restarts after CAM_PCLK returns.
     - Fatal
     - The heartbeat divider is reset by RESET_N only.
     - Top-level test that stops and restarts CAM_PCLK with no SPI traffic and expects valid flow by the second complete frame
     - Capture testbench shows the fault on a copy with the divider on the cam reset. Top-level clock_stop passes, and the pin-level camera-loss check finds valid flow from the second complete frame after every return with no host write, on 80-line frames and at 1280x800 (runs/camera-loss-8d4880e.md). The same fault on a copy of rtl/ fails that check in clock_stop
   * - R4
     - A core reset near level-0 row 395 leaves the flow-write port expecting 0.77 MB, so the next frame's level-2 flow lands on level 0 and the read ports deliver old rows as new.
     - Serious
     - A reset on either side cancels open descriptors and drains the port. Descriptors are numbered and every stream word is checked against its number.
     - Memory testbench with a reset of each side in mid-traffic and an access in the first cycle after each reset
     - Memory testbench resets each side, and all at once, in mid-traffic, offers a flow descriptor, a read descriptor and a pyramid entry through every reset (taken 5 or 6 cycles after the release) and takes no transfer in reset (passes). Top-level soft_core and soft_mem pass. The test plan lists every reset against every port
   * - R5
     - A mem reset at line 400 of capture, or a capture during SDRAM initialization, drops writes of a camera that cannot stall, and the frame is still used.
     - Serious
     - A write FIFO overflow and a mem reset during capture abort the frame. Capture is armed only after SDRAM initialization.
     - Top-level tests of a mem reset during capture and of the first frame after power-up
     - Capture testbench aborts on a mem reset during capture (passes). Top-level soft_mem and capture_faults pass
   * - R6
     - With R = 2 a tile completes rows in alternation, so one result FIFO per tile mixes them and no level-0 line can be collected in time. The 12-bit flow packer has the same fault.
     - Serious
     - One result row buffer per tile, addressed by row slot and column, with a Gray-coded completed-row count into out. One flow packer per tile and interleaved row.
     - Full-size top-level run at R = 2 comparing every level-0 vector and every stored vector with the model
     - Output testbench writes interleaved and shuffled rows (passes). Three full frames at R = 2 match every level-0 and stored vector
   * - R7
     - The fit window was fetched one slot after the left fetch, before the winner exists.
     - Minor
     - The fit window of pixel x is fetched in the sixth slot of the next pixel period of the same row, with an extra period after the last pixel of a row.
     - Tile testbench comparing the fit costs of every pixel, the last pixel of each stripe row included
     - Tile testbench compares the fit costs of every pixel, the last of each stripe row included (passes)
   * - R8
     - The LUT estimate left out the window rotators. Each slice read needs a 5:1 row rotation and a 9:1 column selection on 600 bits, about 4,500 LUTs per slice, and the total is near 62,000.
     - Serious
     - Estimate corrected. The design is neither padded nor cut toward the customer's 46,000.
     - Synthesis of each unit against its estimate, recorded in runs/
     - Recorded per unit in runs/area-3.md, runs/area-4.md and, for release 1.0, the hand-off document. The design is 8,628 logic cells above its estimate (70,328 against 61,700)
   * - R9
     - Write data on mem_clk and read capture on a shifted clock in one DQ I/O cell need two clocks, which the cell does not have.
     - Serious
     - Every SDRAM pad register runs on mem_clk. The SDRAM_CLK phase is set by the read and write budget of the interface document.
     - Pin-ring place and route on the real pinout, and the first full place and route
     - Pin ring places every SDRAM register in the top-edge I/O cells on mem_clk (passes). The whole design routes with every SDRAM pad register in its I/O cell, and mem_clk reaches 134.70 to 147.91 MHz against 133.33 on all four seeds of commit 30bd8cd (runs/pnr-7.md). On the RTL of d91c4db it reaches 161.66, 159.03, 152.53 and 160.90 MHz on seeds 1 to 4 (runs/pnr-11.md)
   * - R10
     - The memory peak was understated. Level 1 at 60 M searches/s moves 322 MB/s, and the level-0 prefill takes it to about 340 MB/s.
     - Minor
     - Peaks stated per phase, bursts of at least one tile-row segment across banks, and the level-2 and level-1 stretch budgeted inside D.
     - Full-length Verilator run reporting bandwidth per phase and the level-2 and level-1 time against D
     - Full frames measured: levels 2 and 1 take 5.92 ms, above the 5.87 ms budget, and level 0 starts 1.8 ms before D. Peaks of 521 MB/s over 100 us. The schedule is now derived from the row costs, and with the capture at 1281-sample lines through levels 2 and 1 they still take 5.92 ms (532,782 cycles), leaving 1.62 ms inside D (runs/schedule-1.md)
   * - R11
     - After a long outage the camera's phase against the free-running output is arbitrary. A returning trigger that falls in active video is ignored, and lock moves only 1.67 ms per frame, so it may take a dozen frames, or never come with a 33.33 ms free-running period.
     - Serious
     - A locked frame always starts D after its trigger. A free-running frame still active then is cut at the end of the line in progress, and only invalid frames are ever shortened.
     - Top-level test with the returning trigger placed in the active part of a free-running frame, expecting valid flow on the second returning frame
     - Output testbench returns the trigger at seven phases, one inside a free-running frame (passes). Top-level free_run_return passes. At 1280x800 the return after a 110 ms clock stop cuts a free-running frame after 54 lines, and flow is valid on the second returning frame (runs/camera-loss-8d4880e.md)
   * - R12
     - After a reset of one domain, frame numbers disagree. A receiver that only accepts the next number ignores every event until the counter wraps.
     - Serious
     - Receivers never expect a particular next number. The counter counts complete frames only and is cleared by RESET_N alone, so buffer rotation stays consistent across soft resets.
     - Model tests of the frame rules, and top-level tests of a reset of each domain after several frames
     - Model tests pass. Top-level soft reset scenarios pass
   * - R13
     - If the predictor loop forces R = 3, a tile row takes 64 us and the four tiles 256 us, so an 8-row result buffer makes row 8 and later lines miss their slots.
     - Serious
     - Result row buffers hold 16 rows per tile, enough for R up to 4 (20 block RAMs instead of 12). The current luma store is sized for R = 4.
     - Full-size top-level run at the chosen R, checking that no line goes out late
     - Built with 16 rows. Three full frames at R = 2 send no late line
   * - R14
     - A mem reset in vertical blanking aborts the level-1 search, and the next frame takes temporal seeds from a partly written flow buffer, so its vectors depend on where the abort fell.
     - Serious
     - A flow buffer supplies temporal seeds only when its search wrote all three levels. A mem reset also clears reference valid, because refresh stops during the reset.
     - Model tests of search aborts and mem resets. Top-level test of a mem reset in vertical blanking
     - Model tests pass. Top-level mem_vblank passes
   * - R15
     - The 16-bit frame counter wraps at 65536, which is not a multiple of 3, so frames 65535 and 0 both use pyramid buffer 0 and frame 0 is matched against its own buffer.
     - Minor
     - The counter runs from 0 to 65531, a period that is a multiple of 6, so the pyramid and flow buffer indices stay in sequence.
     - Model test, capture testbench and top-level frame_wrap crossing the wrap from a forced start, with the pyramid and flow buffers compared
     - All pass. frame_wrap first found frame 0 matched against its own buffer in the sequencer, whose reference buffer was mod3(n - 1), fixed
   * - R16
     - The first whole-design synthesis needs 96,605 of the 83,640 logic cells, because the search tile is near 21,000 cells against about 12,400 in the estimate.
     - Fatal
     - Cost lanes rebuilt from carry cells (822 to 366 cells each). A gated band selection missed timing and was reverted. The upper and coarse seed stores moved to block RAM, the vector unpacker reads by index, and the tile's local logic shares its census compares and seed clamp.
     - Pack step of the whole design in CI, full place and route
     - 70,414 cells (84%) and 195 block RAMs at commit 30bd8cd. Router2 does not converge at 90% or 81% (runs/pnr-3.md, runs/pnr-4.md). With each tile in a quadrant and router1 timing the real clocks, core_clk reaches 94.84 to 104.11 MHz against 90 on all four seeds of 30bd8cd (runs/pnr-7.md), and 96.60 to 105.04 MHz on the four seeds of release 1.0 with 70,328 cells (runs/pnr-8.md). On the RTL of d91c4db it reaches 101.82 to 109.41 MHz with 70,459 cells (runs/pnr-11.md)
   * - R17
     - A ctrl reset (PLL B losing lock) starts and ends inside a snapshot pass. The handshake drops the word in flight (word 9), the out side goes on, and ctrl takes words 0 to 8 and 10 to 28 into the idle bank and swaps at word 28, so STATS_TAG, STATS_VALID and STATISTICS_READY show a snapshot whose count differs from the sum of its bins.
     - Serious
     - The ctrl receiver opens a block only with word 0 and takes only the next index. A gap, a "none" word or a ctrl reset drops the block, and only word 28 of an unbroken block publishes.
     - Statistics testbench: a ctrl reset of 1 us and of 100 us, started while word 0, 1, 3, 4, 14, 27 or 28 is in flight and released inside the pass, publishes nothing, STATS_TAG and the window read zero, STATS_VALID is 0, and the next valid frame equals the model. Top-level stats_ctrl: PLL B loses lock for 1.5 us inside the pass of a frame, with the same expectations on the pins
     - Top-level stats_ctrl passes: PLL B lock loss inside the pass publishes nothing, and a receiver that publishes a broken block fails it (runs/stats-tb-1.md)
   * - R18
     - The four-region growth had no real margin. The output unit base of 1,778 was packed TRELLIS_COMB while the growth was counted in LUT4 with a carry cell as two, the recounted growth was about 188 LUT4 (row edges about 56, pass about 46), and on the grouping of the customer's unit table (SPI registers, statistics, sequencer) the margin was 15 LUT4 at best.
     - Serious
     - Row edges kept in unused words 25 to 31 of the out statistics RAM and read through the idle read port in horizontal blanking (about 40 LUT4 less). Bases and growth stated in nextpnr's LUT4 from out-of-context packs of out_top and ctrl_top with the unit built, and the customer's grouping claimed. Regions stay in level-0 pixels.
     - Out-of-context packs of out_top and ctrl_top, and of the region RTL against its base before it enters the design
     - Bases measured: statistics unit 2,370 LUT4, growth estimated at 214 (9.0%, 23 LUT4 of margin). Region RTL not built
   * - R19
     - An out reset 20 to 63 ns after word 28 has left still lets ctrl take it, against the interface text that nothing is published.
     - Minor
     - Interface reworded: the snapshot is published if its last word crossed before the reset reached ctrl, otherwise not, and STATS_VALID is 0 after the reset in both cases.
     - Statistics testbench: out resets just before and just after word 28 leaves. Top-level stats: an out reset 30 us after a frame, after word 28, publishes it and leaves STATS_VALID 0
     - Output testbench "out resets in a pass" (commit feea1cc) resets out 4 clocks after word 0, 1 clock after word 14, while word 28 is offered and held back, and 1 and 12 clocks after word 28 is taken. The first three publish nothing, the last two publish, and every later snapshot equals the model (passes, and fails on a pass that runs on through the reset). Top-level stats passes an out reset after the last word. The pins cannot place a reset inside the pass (test plan), and the ctrl side of the crossing in the 20 to 63 ns window is not simulated
   * - R20
     - STATS_VALID reads 1 with the tag of the frame before, between FRAME_VALID_SENT and STATISTICS_READY (about 4 us).
     - Minor
     - ctrl clears STATS_VALID when its copy of FRAMES_VALID or FRAMES_INVALID changes and sets it at the publication.
     - Top-level stats: STATUS read as HOST_IRQ_N falls for FRAME_VALID_SENT, taken inside the pass, reads STATS_VALID 0. Every top-level scenario checks STATS_VALID after each frame
     - Top-level stats reads STATUS inside the pass and sees STATS_VALID 0 (passes, and fails on a planted fault)
   * - R21
     - A read that spans RESET_N can see equal tags from two snapshots, because the first publication after every RESET_N has the tag 0x0001_0001 for frame 1.
     - Minor
     - The publication count has only its power-up value and skips 0, and STATS_TAG reads zero until the first publication after a ctrl reset, so equal nonzero tags hold across RESET_N.
     - Top-level stats: STATS_TAG reads zero after RESET_N. Top-level stats_ctrl: a tag read before a ctrl reset by PLL B and after the next publication differ. Top-level reset_n_search and reset_n_output: publications after RESET_N in mid-traffic
     - Top-level stats passes RESET_N between two STATS_TAG reads. reset_n_search and reset_n_output pass (bb02910), and in reset_n_output the first publications after the reset carry the counts 2 and 3 that follow the one before it
   * - R22
     - The four-region pass breaks the bound of 10 us from FRAME_VALID_SENT to publication, because 129 words through the crossing take about 18.4 us.
     - Minor
     - The interface document gives 40 us for the region version.
     - Region RTL testbench measuring FRAME_VALID_SENT to STATISTICS_READY
     - Region RTL not built
   * - R23
     - The note gave 5,600 clocks as the shortest time from a frame end to the next entry. A free-running frame cut in clock 0 of a line gives 4,203.
     - Minor
     - Corrected in the motion statistics note, and every pass budget is checked against 4,203 clocks.
     - Output testbench: a free-running frame cut in clock 0 of a line, followed by a valid locked frame whose snapshot equals the model
     - Output testbench "return cuts at clock 1" (commit feea1cc) cuts the free-running frame in the first clock of a line that still cuts it and measures 4,201 clocks to the locked frame's first active clock. The locked frame is valid and its snapshot equals the model (passes). With ctrl taking the "none" word 4,171 clocks or more after it is offered the case fails, while the cases with a gap of 5,600 clocks pass
   * - R24
     - A search abort raises unit_rst one edge before the ports' reset copy (search_port_rst). In that cycle the current port takes a descriptor that segment_reader, already in reset, still offers, so the first descriptor after the abort reuses its number, the read stages hand words to units in reset and a done flag reaches the flow writer in reset. An abort swept over 61 offsets after a pass start gave 5 descriptors and 41 word hand-overs in reset.
     - Serious
     - unit_rst follows port_reset, so the stream units and the ports enter and leave reset on the same edges. The same sweep then gives none.
     - Assertion in flow_top that no descriptor, stream word or done flag of the five ports is exchanged while unit_rst or search_port_rst is high, in every top-level scenario with an abort
     - Fixed. The assertion runs in every top-level scenario. short_blanking aborts three level-0 searches with triggers, and the assertion holds through them (commit feea1cc). On a copy of rtl/ with the old unit_rst order it stops short_blanking at 22.55 ms with a trade while unit_rst is 1 and search_port_rst 0. It did not fire on that copy in soft_core or mem_vblank, whose aborts come from a core or mem reset
   * - R25
     - stream_skid raised in_ready through its whole reset, so a core soft reset starting between edges let the flow stage take one word of the flow writer, which leaves reset one edge later.
     - Minor
     - Both valid registers are cleared at once by the reset, and in_ready is low while it lasts.
     - tb/skid: a reset between edges with a word offered and the output held, no word taken or offered in reset (fails on the old in_ready)
     - Covered in CI (skid-tb)
   * - R26
     - With src_ready registered, a crossing keeps sending for one more source cycle after the far side's reset starts (three edges instead of two). A trigger offered in that cycle is dropped by the core or out side and not counted in TRIGGERS_LOST, and a descriptor can be taken in the third core cycle of a mem reset and then dropped by the mem side.
     - Minor
     - Stated in the specification's crossing rules as a window of three source cycles, with the reason that TRIGGERS_LOST does not count a trigger dropped in it. A count of losses on the destination side is not built.
     - Memory testbench: core, out and mem resets 0 to 4 source cycles before a trigger or descriptor, checking TRIGGERS_LOST and that no descriptor reaches a walker
     - Memory testbench (commit feea1cc): a core or out reset 0 to 2 mem cycles before a trigger drops it uncounted and 3 or more cycles before counts it in TRIGGERS_LOST. A read or flow descriptor taken in the first three core cycles of a mem reset never reaches a walker, and one taken after the reset is carried out (all four pass). They fail on a three-stage trigger crossing, on TRIGGERS_LOST taken from the core crossing alone and on a destination that keeps a word arriving in its reset
   * - R27
     - After an odd number of SOFT_RESET writes to cam, mem or out, a loss of lock of PLL B resets that domain too. The ctrl reset clears soft_reset_toggle, and the reset generator of each domain, whose request synchronizer only RESET_N clears, takes the change for a new request. A ctrl bench of the proposed return RTL with one mem soft reset written before the loss saw mem_rst rise 57 ns after the lock fell. The mem reset loses the SDRAM contents, aborts capture and search and drops STATUS.SDRAM_READY, and an out reset restarts the output, none of which the table of PLL lock loss gives.
     - Serious
     - soft_reset_toggle and core_soft_toggle_last are cleared by the RESET_N copy of the ctrl reset only, like the synchronizers they feed, so a ctrl reset neither requests a domain reset nor counts a core reset abort.
     - pll_core_loss after one SOFT_RESET write each to cam, mem and out, checking that mem_rst and out_rst stay low and STATUS.SDRAM_READY stays set through the loss. tb/ctrl: the domain resets observed through a ctrl reset with every toggle at 1
     - RTL fixed in bb88be3. Not yet covered, because pll_core_loss (bb02910) writes no SOFT_RESET before the loss
   * - R28
     - PLL B loses lock while CAM_PCLK is stopped with the heartbeat high. The ctrl reset clears heartbeat_last and the heartbeat synchronizer, and when the synchronizer fills with the high level the watchdog takes it for a toggle. The gap is cleared and toggled is set, so the camera is declared returned 10 us after the reset ends with no camera clock, and lost again by the watchdog 64 us later. The ctrl bench showed camera_present high 15 us after the relock and CAMERA_LOSSES one higher 85 us after it. The specification asks for a toggle since the loss and says that this restart is not counted in CAMERA_LOSSES. cam stays in reset, because its reset chain has no clock, but CAMERA_RETURNED and CAMERA_LOST are raised and core and out see the camera present.
     - Minor
     - After a reset the watchdog loads heartbeat_last from heartbeat_seen until its synchronizer has filled (three cycles), so only a real change of the heartbeat counts as a toggle.
     - pll_core_loss with CAM_PCLK stopped through the loss and restarted 200 us after it, with each heartbeat level, checking a single CAMERA_RETURNED after the restart and no change of CAMERA_LOSSES. tb/ctrl: the same with the heartbeat held at each level
     - RTL fixed in bb88be3. Not yet covered. ctrl_tb of commit 5ced893 checks the toggle rule without a ctrl reset: CAM_LOCK back 20 us into a CAM_PCLK stop gives no return until the clock runs, and a 200 ns lock drop just after a toggle returns the camera only 10 us after the next toggle (388 checks pass on bb88be3, and the bench failed 2 of them on a watchdog without the toggle rule when it was written, 9fcfc18). The heartbeat held at each level through a ctrl reset is not run
   * - R29
     - CAM_PCLK stops inside a frame, the watchdog counts the frame after 64 us and sets cam_abort_taken, and PLL B loses lock before the clock comes back. The ctrl reset clears cam_abort_taken, while the proposed RTL keeps the watchdog's count through it. When CAM_PCLK restarts, capture sees its reset with capture_open set and taken_seen low and counts the same frame again, so FRAMES_ABORTED rises by two. The ctrl bench showed cam_abort_taken cleared by the loss, and the second count follows from capture.sv.
     - Minor
     - cam_abort_taken is cleared by the RESET_N copy of the ctrl reset and by the return only, so it stays with the count it belongs to.
     - pll_core_loss with CAM_PCLK stopped for 200 us from the middle of a captured frame and PLL B lost 100 us into the stop, checking FRAMES_ABORTED one higher and ABORT_CAUSE bit 2. tb/ctrl: cam_abort_taken held through a ctrl reset
     - RTL fixed in bb88be3. Not yet covered. ctrl_tb of commit 5ced893 checks cam_abort_taken set by a watchdog abort and cleared by the return, with no ctrl reset between
   * - R30
     - CAM_PCLK stops inside a frame with CAM_LOCK high and restarts less than 2.7 us before the heartbeat gap reaches 64 us, so the first toggle after the restart comes too late to stop the timeout. The watchdog then declares the loss with the camera clock running and counts the open frame as a watchdog abort, while capture counts it again as a reset abort. The cam reset starts one ctrl cycle before cam_abort_taken rises, so in most phases capture sees its reset one CAM_PCLK edge before it sees the abort taken. A bench of ctrl_top and capture of the proposed RTL, with the stop swept from 60 to 66 us in 0.4 us steps after a toggle, gave FRAMES_ABORTED two higher for one frame in 6 of the 7 stops from 61.6 to 64.0 us, and one higher from 64.4 us on. The short heartbeat period narrows this window from about 10.7 us, and does not close it.
     - Minor
     - capture sees its cam reset through six stages and cam_abort_taken through two. ctrl raises cam_abort_taken one ctrl cycle after it holds cam in reset, so capture always sees the flag first and leaves the frame to ctrl.
     - return_phase, clock stop with lock drop: CAM_PCLK stopped inside a captured frame and restarted at times swept in 0.2 us steps from 60 to 66 us after the last heartbeat toggle, checking FRAMES_ABORTED one higher for each cut frame
     - RTL fixed in ad0d396. watchdog_race (CAM_PCLK back 0.58 us before the timeout) and cam_tb "clock back 2.4, 1.0 and 0.2 us before the watchdog" give FRAMES_ABORTED one higher and ABORT_CAUSE 0x04, and fail on release 1.0 with two aborts and 0x20. The sweep from 60 to 66 us is not run at the top level
   * - R31
     - After a cam reset, capture starts a frame on a CAM_VSYNC edge as soon as cam_rst is low, but cam_sdram_ready comes from two synchronizers in mem_top that cam_rst clears and that fill three CAM_PCLK cycles later. A CAM_VSYNC edge registered in the first two cycles after the release starts a frame that is aborted at once with ABORT_CAUSE bit 5, raises CAPTURE_ABORTED and counts in FRAMES_ABORTED, although the SDRAM is ready. An edge one cycle earlier is not captured and not counted, and one a cycle later is captured. A capture bench of the proposed RTL with both synchronizers gave exactly this with the pin edge swept in CAM_PCLK steps. At a return these cycles lie 10.1 to 12.9 us after the later pin event, inside the settling time, and they also follow every cam soft reset.
     - Minor
     - capture starts no frame until the synchronizers have filled after its reset (three CAM_PCLK cycles from the release of cam_rst), so an earlier edge is treated as one inside the reset. Otherwise the specification must state that such a frame is counted as aborted with bit 5.
     - return_phase: CAM_VSYNC swept in CAM_PCLK steps across the release of cam_rst, with the clock running and with the clock restarting together with the lock, checking that every edge gives either no frame and no count or a captured frame
     - RTL fixed in bb88be3. Covered in cam_tb (commit 5ced893, 291 of 292 checks pass, the miss being R41): CAM_VSYNC 0 to 4 CAM_PCLK cycles after the release of a soft cam reset, with the SDRAM-ready and mem-reset synchronizers of the harness cleared by the cam reset as in mem_top, gives a complete frame and no abort every time. The capture of eecdddf aborts the edges 0 and 1 cycle after the release. The sweep follows a soft cam reset, which releases cam as a return does. No top-level scenario places CAM_VSYNC there, because the settling time keeps it at least 20 us after a return
   * - R32
     - CAM_LOCK falls together with a CAM_PCLK stop. flow_top registers CAM_LOCK on CAM_PCLK, and capture and the watchdog both take that register, so a fall after the last edge is not seen. The camera is then declared lost by the watchdog 64 to 66.7 us after the stop, STATUS.CAM_LOCK reads 1 meanwhile, and ABORT_CAUSE of the cut frame has bit 2 without bit 0. A lock that falls and rises again within a stop shorter than 64 us is never seen, and the frame in capture is aborted only by the geometry check. The specification said that CAM_LOCK low aborts the frame at once, and watchdog.sv still describes its input as the pin, not registered on CAM_PCLK.
     - Minor
     - The specification now says that CAM_LOCK is sampled on CAM_PCLK by capture and the watchdog alike, and what a change during a stop does. The port comment of watchdog.sv is to be corrected with the RTL.
     - return_phase, clock stop with lock drop: CAM_LOCK falling one CAM_PCLK period before and one after the last edge of a stop inside a frame, checking the time of the loss, STATUS.CAM_LOCK, ABORT_CAUSE and FRAMES_ABORTED one higher, and a lock drop and return inside a 30 us stop, checking that the cut frame is aborted and gives no trigger
     - Specification corrected, port comment fixed in bb88be3. Not yet covered
   * - R33
     - CAM_LOCK low is seen with the clock running, so the heartbeat toggles after the loss. CAM_LOCK then rises and CAM_PCLK stops less than 10 us later. The rule asks only for a toggle within every 64 us, so the camera is declared returned 10 us after the lock rose with no clock, and lost again by the watchdog about 64 us after the last toggle. cam stays in reset, so no frame is affected, but CAMERA_RETURNED and CAMERA_LOST are raised, CAMERA_LOSSES rises a second time and core and out see the camera present for up to 54 us.
     - Minor
     - Statement in the specification that a return can be declared while CAM_PCLK has been stopped for less than 64 us, and that one more loss follows it. The settling time already keeps such a return from capturing a frame.
     - return_phase, clock stop with lock drop: CAM_LOCK low for 5 us, then high, and CAM_PCLK stopped 5 us later for 200 us, checking CAMERA_LOSSES two higher and no frame captured with a CAM_VSYNC less than 20 us after the restart
     - Specification states it (bb88be3). Not yet covered
   * - R34
     - PLL B loses lock during a captured frame. The watchdog restarts with the camera not present, which holds cam in reset and cuts the frame. capture counts it as a reset abort whose cause bits cover only CAM_LOCK low and SDRAM not ready, so FRAMES_ABORTED rises with ABORT_CAUSE zero, and CAPTURE_ABORTED is raised after the loss. A cam soft reset inside a frame does the same. The table of PLL lock loss gave no capture abort for PLL B, and ABORT_CAUSE had no case for it.
     - Minor
     - The specification now says that a loss of lock of PLL B aborts a capture in progress, and the interface that a capture cut by a cam reset of another origin sets no cause bit of its own.
     - pll_core_loss during a captured frame with CAM_LOCK high, checking FRAMES_ABORTED one higher, ABORT_CAUSE zero, CAPTURE_ABORTED set after the loss and CAMERA_LOSSES unchanged
     - Specification corrected. pll_core_loss gives ABORT_CAUSE zero with the mend of R41 and passes all 56 checks (a27cbe5)
   * - R35
     - PLL B loses lock inside an SPI frame. The ctrl reset clears the SPI slave, so a write whose 40th bit has not arrived is dropped, and a read returns the bits sent before the loss followed by zeros. A STATUS read cut after its data bit 8 shows SETTINGS_RESET as it was before the loss. The slave then ignores the rest of the frame until SPI_CS_N is seen high. None of this is stated.
     - Minor
     - Statement in the specification that a frame overlapped by a loss of lock of PLL B is lost, a cut read returning zeros after the loss, and that the host finds SETTINGS_RESET set at its next STATUS read.
     - pll_core_loss with the loss inside a CONTROL write and inside a STATUS read after data bit 8, checking CONTROL at its reset value, the word read and SETTINGS_RESET on the next read
     - Specification states it (bb88be3). Not yet covered. pll_core_loss (bb02910) reads ID in a frame that lies wholly inside the loss and gets zero, and cuts no frame
   * - R36
     - Every ctrl register takes the asynchronous ctrl reset synchronously, and SPI_MISO and HOST_IRQ_N leave through I/O registers on ctrl_clk with no reset (CD tied low). If PLL B stops its outputs while it is unlocked, HOST_IRQ_N and SPI_MISO keep their last levels through the loss, and camera_present keeps its value, so cam is held in reset only when the clock returns. The specification states HOST_IRQ_N high and SPI_MISO low from the loss, which holds only while ctrl_clk runs. The behavioural PLL keeps its outputs running, so no test shows either case.
     - Minor
     - Either the specification states that the outputs of PLL B keep running while it is unlocked, with the source of that fact, or the two I/O registers take the asynchronous ctrl reset (HOST_IRQ_N set, SPI_MISO cleared) and the cam hold is stated from the return of the clock.
     - pll_core_loss with a PLL model that stops its outputs while unlocked, checking HOST_IRQ_N, SPI_MISO and cam_rst during the loss. tb/ctrl: ctrl_clk stopped inside a ctrl reset
     - RTL fixed in bb88be3 (asynchronous ctrl reset of both I/O registers). With the outputs running, pll_core_loss (bb02910) finds HOST_IRQ_N high 1 us into the loss and an ID read in the loss returning zero, and fails when the SPI slave and both pin registers are left out of the ctrl reset. The case with stopped outputs is not covered
   * - R37
     - A frame completes and CAM_LOCK falls briefly in the vertical blanking after it. The frame's trigger waits in the pyramid write port until its last rows are in SDRAM, and if it reaches the core after the camera has returned, it sets reference valid, because the sequencer clears that mark only while the camera is lost. The next complete frame is then searched against the frame before the loss and can be valid. With the 1 ms window the trigger always came during the loss. Both frames are complete, so the flow is right, but the specification says that the first complete frame after a return only builds a pyramid and gives no bound on the time from the end of a capture to its trigger.
     - Minor
     - The specification gives the bound from the end entry of a capture to its trigger at the core, or states that the first frame after a loss shorter than that bound can be searched against the frame before it.
     - return_phase: CAM_LOCK low for 0.1 us starting 1 us after the end of a captured frame during a level-0 search, checking the trigger time against the return and that FRAMES_VALID follows the stated rule
     - Specification states it (bb88be3). Not yet covered
   * - R38
     - The chatter rule said that a lock whose high times are longer than 10 us returns the camera for each high time. The window starts only when the heartbeat has toggled after the loss, which can be up to 2.7 us after a short low, and it needs 501 cycles of the synchronized lock. In the ctrl bench, high times of 11 us after lows of 0.1 to 2.7 us returned the camera in 31 of 40 cases, and after lows of 1 us high times up to 10.05 us did not return it.
     - Minor
     - The specification now says that high times below 10 us never return the camera, high times above 12.9 us always do, and high times in between may or may not.
     - lock_chatter with high times of 9.9, 12 and 13 us after lows of 0.1 and 3 us, checking no return, a phase-dependent return and a return for every high time, with CAMERA_LOSSES, CAMERA_RETURNED and FRAMES_ABORTED for each, and a chatter starting inside a captured frame
     - Specification corrected. The phases named are not yet covered. ctrl_tb of commit 5ced893 checks that 20 high times of 9 us give no return and 3 of 15 us give three returns, and lock_chatter checks high times of 5.3 and 23.3 us at the pins, all after lows of 5 us or more
   * - R39
     - PLL B also clocks ctrl, so a loss of its lock reset the register file, while the specification reset ctrl by RESET_N only. The host settings, IRQ_STATUS and every counter went back to zero without the host being told, and what a loss of PLL A does at the pins was not stated.
     - Serious
     - The specification's part on PLL lock loss. PLL A is a mem reset for the loss. PLL B resets core and ctrl, the settings, IRQ_STATUS and the statistics window return to their reset values, STATUS.SETTINGS_RESET is set until CONTROL is written, counters are cleared by RESET_N only, and the counter events of the loss are raised after it.
     - Top-level pll_mem_loss and pll_core_loss with the EHXPLLL model unlocked for 100 us, ctrl_tb "PLL B loses lock", and SETTINGS_RESET after every RESET_N of the top-level scenarios
     - pll_mem_loss, pll_core_loss, reset_n_search and reset_n_output pass (a27cbe5), and ctrl_tb "PLL B loses lock" passes
   * - R40
     - PLL B loses lock during a search. The core reset ends the search without the pulse on core_search_aborted, and ctrl counts only the core soft resets issued while SEARCH_BUSY is set (core_reset_abort, ctrl_top.sv line 161). In pll_core_loss the level-0 search of frame 2 is cut, SEARCHES_ABORTED stays 0 to the end and SEARCH_ABORTED is never raised, while the interface document counts searches aborted by any cause and the specification raises the counter events of the loss within 1 us after it.
     - Minor
     - Whether a search is active (running, pending or starting, one core cycle ahead of SEARCH_BUSY) is kept through a core reset in a core-domain register that RESET_N alone clears, and one abort is counted in SEARCHES_ABORTED as the core reset ends, for a core soft reset and a loss of lock of PLL B alike. ctrl no longer counts soft resets.
     - pll_core_loss: SEARCH_ABORTED in IRQ_STATUS 1 us after the loss, SEARCHES_ABORTED after every later frame, SEARCH_ABORTED required
     - RTL fixed in ad0d396. pll_core_loss passes all 56 checks, ctrl_tb "PLL B lost during a search" counts it once, and both fail on release 1.0
   * - R41
     - A capture is cut by a cam reset that comes from neither CAM_LOCK nor mem, such as the camera restart after a loss of lock of PLL B. capture.sv takes the cause of a reset abort from reset_cause, whose bit 5 is mem_reset or not sdram_ready (line 516). Both come from synchronizers in mem_top.sv (cam_init_sync and cam_reset_sync, lines 347 and 351) that cam_rst clears to SDRAM not ready and mem in reset, so bit 5 is set by the time reset_seen shows the reset. In pll_core_loss the capture of frame 3 gives ABORT_CAUSE 0x20 with the SDRAM ready throughout, where the interface document gives zero. A cam soft reset takes the same path. soft_cam reads ABORT_CAUSE 0x20 after its cam soft reset in the capture of frame 3, but passes, because it accepts any cause for a capture cut by a soft reset.
     - Minor
     - mem_top's cam copies of SDRAM ready and mem reset are reset by RESET_N only, so they show the SDRAM through a cam reset.
     - pll_core_loss: ABORT_CAUSE zero after the capture cut by the loss. cam_tb "soft cam reset", with the synchronizers of the harness cleared by the cam reset as in mem_top, checks ABORT_CAUSE zero after a cam soft reset inside a frame. soft_cam at the top level shows the same 0x20 but checks no cause
     - RTL fixed in ad0d396. pll_core_loss, soft_cam (now checking ABORT_CAUSE zero) and cam_tb "soft cam reset" and "PLL B loss during capture" pass, and the two top-level checks fail on release 1.0 with 0x20. The cam_tb harness models mem_top's synchronizers, so it tests a stand-in of the mend
   * - R42
     - A trigger aborts a level-0 search while the arbiter holds a chosen flow-write request and the controller is busy. The port's cancel marks its granted burst stale and withdraws the request, but the arbiter still hands the chosen one to the controller 0.5 us after the cancel ended. The port counts it as live, its done flag 0 reaches the flow writer of the next search's level-2 pass, whose open count wraps from 0 to 15, and the pass ends in a flow write overrun. The burst also takes up to 120 words of the port's FIFO. Any search abort can meet this.
     - Serious
     - dma_arbiter drops a chosen request whose req_valid has fallen. Every port counts a grant in its cancel or in the two mem cycles after it as stale: no words taken or pushed, no done flag, no step of the walker. flow_writer takes only the done flag of its oldest open descriptor.
     - mem_tb: a flow and a reference request held in the arbiter through a core reset of the port, the controller freed 6 cycles before to 8 cycles after the cancel end and 0.5 us after it. core_tb: a stray flow done flag in levels 2 and 1
     - RTL fixed in ad0d396. The mem_tb and core_tb cases fail on release 1.0 and pass on the mend, and the planted fault late-grant (the arbiter keeping a withdrawn request) is caught. No top-level scenario made release 1.0 fail at the pins in 39 variants of short triggers
   * - R43
     - The host writes SOFT_RESET = 0x4 after STATUS.SEARCH_BUSY reads 0, while the output sends line 70 of a searched frame. The result buffer cleared its completed-row counts on the core reset and out closed the pass, so every later line went out zero and the frame was invalid, although the search had completed and out was not reset.
     - Minor
     - The completed-row counts and rows are kept through a core reset and cleared only when the next level-0 pass is announced, and out no longer closes a pass on a core reset.
     - soft_core_done (the reset written once SEARCH_BUSY reads 0). out_tb "core reset, search done" and "core reset in level 0"
     - RTL fixed in ad0d396. All three fail on release 1.0 and pass on the mend
   * - R44
     - CAM_PCLK stops in the vertical blanking, the camera is declared lost and the host writes SOFT_RESET = 0x2 with the clock still stopped. The pyramid FIFO keeps its entries through a cam reset, and its write pointer is cleared only at cam_clk edges. The mem reset cleared the read side, which restarted and read the old entries again: 480 words written to the pyramid buffers, FRAMES_DROPPED from 0 to 2, and in a bench of the port alone triggers with an old frame number.
     - Serious
     - After a read-side reset, every crossing FIFO reads nothing until the write side has cleared its pointer and acknowledged the clear, through a request and acknowledge whose synchronizer resets to 0.
     - clock_stop_tb (the pyramid port and a plain FIFO with the write clock stopped across a read-side reset). soft_mem_stopped at the top level
     - RTL fixed in ad0d396 and 9391453. The first mend took the acknowledge from a synchronizer that resets to 1, and both tests still failed on it. They pass on 9391453 and fail on release 1.0
   * - R45
     - The last SPI bit of SOFT_RESET = 0x4 comes 6 to 125 ns before a trigger reaches the core. The search starts before the reset takes effect, and ctrl counted a core soft reset only when its synchronized SEARCH_BUSY was already set, so the search was counted by nobody.
     - Minor
     - As R40: the core-domain mark of an active search is counted as the core reset ends.
     - core_reset_trigger (resets 125 ns, 6 ns and 1 us before a trigger and 100 ns after one). ctrl_tb: a search that starts in the first core cycle after the write, and one that ends in the last cycle before it
     - RTL fixed in ad0d396. core_reset_trigger fails on release 1.0 on the reset 125 ns before the trigger and passes on the mend
   * - R46
     - The next trigger cuts the search of frame 2 when rows 0 to 21 are complete. Lines 22 to 79 go out zero, but LATE_LINES rises by 18, because video_out counted a late line only while the open pass was that of the frame being sent, and the next frame's level-0 pass closes it.
     - Minor
     - A locked frame keeps whether its level-0 pass has opened, also from before its start, and every line sent invalid because its row was not ready counts once that is set. The interface document says which frames' lines count.
     - out_tb "pass closed in its frame" and "pass closed before frame". late_rule in close_triggers, short_blanking, soft_core, soft_mem and soft_core_done: LATE_LINES equals the zero lines of the frames searched into level 0
     - RTL fixed in ad0d396. The out_tb cases and late_rule fail on release 1.0 and pass on the mend
   * - R47
     - core_sequencer drove search_busy = running || pending || go straight into ctrl's two-flop synchronizer. go is an AND of registers that can pulse when a trigger meets the fall of reference valid, and running can glitch on a state change, so ctrl could sample a glitch into STATUS.SEARCH_BUSY.
     - Minor
     - search_busy is registered in core before the crossing.
     - make crossings: every d input of a cdc_sync is driven by a register, a pin, a PLL lock or a constant
     - RTL fixed in ad0d396. make crossings fails on release 1.0 on control.level_sync and passes on the mend
