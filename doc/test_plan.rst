Test plan
=========

The co-processor has five clock domains and eight sources of reset. RESET_N resets every domain, the SOFT_RESET register resets cam, mem, core or out alone, a lost camera (CAM_LOCK low or the heartbeat watchdog) holds cam in reset, and a PLL that loses lock holds its domains in reset. The specification's resets section gives what a reset of one domain alone does, and requires that no port takes a transfer while the logic behind it is in reset. We test each reset alone, in mid-traffic, and with an access in the first cycle after the reset ends.

Naming
------

- Top-level scenarios are named by their file in ``tests/cases`` without the ``top_`` prefix (``soft_mem`` is ``tests/cases/top_soft_mem.scenario``). Their checks are listed in ``tb/top/README.md``.
- Unit testbench checks are named by the bench and the text it prints (mem_tb "mem reset in mid-traffic").
- The first cycle after a reset is the first cycle of the receiving domain in which the logic behind the port is out of reset. Where a port sees the other side's reset through a synchronizer, the access is offered from inside the reset and must be taken within 10 cycles of both sides being out of reset.

Ports
-----

=====================  ==========================================================================
Port                   Content
=====================  ==========================================================================
Camera pins            CAM_PCLK, CAM_VSYNC, CAM_DE, CAM_LOCK, CAM_PASS, CAM_D into capture
Pyramid port           Capture entries into the pyramid write port (cam to mem FIFO)
Search ports           The current, reference, temporal and coarse read ports and the flow write port, with their descriptor and done crossings and stream FIFOs (core and mem)
SDRAM pins             Commands, address and data at the part
Result and video       Result row buffers (core to out) and the flow video pins
SPI and registers      SPI pins, the register file and the status and counter copies
Events                 Triggers (mem to core and out), aborted capture, camera lost and returned, mem reset seen by cam and core
=====================  ==========================================================================

Reset table
-----------

A reset touches a port when the port's logic or one side of its crossing is in the reset domain. Pairs not listed are not touched: a soft reset never reaches ctrl, so the SPI port is touched only by RESET_N and the loss of PLL B, and the camera pins and the pyramid port are touched only by resets that reach cam.

.. list-table::
   :header-rows: 1
   :widths: 11 12 39 38

   * - Reset
     - Port
     - In mid-traffic
     - Access in the first cycle after
   * - RESET_N
     - Camera pins
     - cam_tb "RESET_N at line 8": the frame is lost, the counters read zero and the next complete frame is number 0. reset_n_output: RESET_N in the capture of frame 3, which is lost, and frame 4 is number 0
     - nominal: camera frame 0 runs through the end of the cam reset at the camera's first return and is not captured
   * - RESET_N
     - Pyramid port
     - mem_tb "cam, mem, core and out reset at once in mid-traffic" (the resets RESET_N gives the memory unit). cam_tb "RESET_N at line 8"
     - mem_tb "cam, mem and core reset at once: offers taken right after" (entry taken in cycle 5)
   * - RESET_N
     - Search ports
     - mem_tb "cam, mem, core and out reset at once in mid-traffic": whole-row reads in flight on all four read ports and random flow writes. reset_n_search (level 2 or 1 of frame 2) and reset_n_output (level 0 of frame 2) at the pins
     - mem_tb "cam, mem and core reset at once: offers taken right after": flow and current-port descriptors taken in cycle 5
   * - RESET_N
     - SDRAM pins
     - mem_tb "cam, mem, core and out reset at once in mid-traffic": no SDRAM model violation, areas written again. reset_n_search and reset_n_output: no violation, the frames after the reset stored and compared
     - mem_tb "initialization" and every top-level scenario: the SDRAM model checks the power-up sequence from the first command
   * - RESET_N
     - Result and video
     - out_tb "RESET_N in a frame": core, out and the statistics reset in the active lines of a frame, counters start from zero. reset_n_output: the output of frame 2 is cut and restarts in blanking. reset_n_search: the output of the triggered frame 2 never starts
     - Every top-level scenario: FLOW_HSYNC within ten line periods and the first free-running frame FREE_RUN_PERIOD after the release. out_tb checks the pins from the release on
   * - RESET_N
     - SPI and registers
     - ctrl_tb "write cut by RESET_N is not taken" and "CONTROL kept after a read across the release of RESET_N". reset_n_search and reset_n_output: every register at its reset value 50 us after the release, counters, FRAME_NUMBER and the model's numbers from zero
     - frame_wrap and ctrl_tb "ID read in the first ctrl cycle after RESET_N". reset_release: a read whose first SCLK pulse falls inside the reset is not taken as a frame. reset_n_search and reset_n_output: STATUS read in the first ctrl cycle after the reset, SETTINGS_RESET set
   * - RESET_N
     - Events
     - mem_tb "cam, mem, core and out reset at once in mid-traffic": triggers in flight may be lost, none is invented
     - Cannot occur. Capture is armed only after SDRAM initialization (200 us), so no event follows the release at once
   * - soft cam
     - Camera pins
     - soft_cam (middle of frame 3). cam_tb "soft cam reset during capture"
     - cam_tb "VSYNC edge in the first cycle after a soft cam reset". soft_cam: the rest of the aborted frame arrives in every cycle after the reset and is not captured
   * - soft cam
     - Pyramid port
     - mem_tb "cam reset after a frame and in mid-frame". cam_tb "pyramid port rules kept"
     - mem_tb "cam reset: pyramid entry offered in it is taken right after" (cycle 5)
   * - soft cam
     - Events
     - soft_cam: reference valid cleared, frame 4 only builds a pyramid. mem_tb: the trigger of a frame completed just before a cam reset still arrives
     - Cannot occur. The next cam event is a frame end or an abort, at least a line after the reset
   * - soft mem
     - Pyramid port
     - mem_tb "mem reset in mid-traffic". cam_tb "mem reset at line 8". soft_mem (frame 3 in capture)
     - mem_tb "mem reset: offers taken right after" (entry in cycle 5)
   * - soft mem
     - Pyramid port, CAM_PCLK stopped
     - clock_stop_tb "pyramid port idle after a mem reset while the cam clock is stopped" and "plain FIFO reads nothing after a read-side reset while its write clock is stopped" (20 us each). soft_mem_stopped: the reset 100 us into a 1.2 ms stop, no pyramid write until the clock returns, FRAMES_CAPTURED, FRAME_NUMBER and FRAMES_DROPPED unchanged 0.4 ms after SDRAM_READY
     - clock_stop_tb "pyramid port after the cam clock returns starts from an empty FIFO". soft_mem_stopped: frame 3, the second complete frame after the return, valid. The mended design fails these checks (see faults found)
   * - soft mem
     - Search ports
     - mem_tb "mem reset in mid-traffic". core_tb "frame 11 search aborted by a mem reset". soft_mem, mem_vblank. mem_tb "mem reset 0 to 4 core cycles before a read descriptor" and "... a flow descriptor"
     - mem_tb "write accepted at the first cycle after a mem reset" and "mem reset: offers taken right after" (flow and current-port descriptors in cycle 6)
   * - soft mem
     - SDRAM pins
     - mem_tb "mem reset in mid-traffic": no model violation, areas written again. soft_mem: SDRAM_READY low for at least 200 us
     - The same runs. The SDRAM model checks the first command after the reset, which starts the initialization again
   * - soft mem
     - Events
     - mem_vblank: search aborted in level 1, reference valid and flow complete cleared. soft_mem. mem_tb: triggers lost only where a reset excuses them
     - Cannot occur. No trigger comes before SDRAM initialization ends
   * - soft core
     - Search ports
     - mem_tb "core reset in mid-traffic". core_tb "frame 9 is not searched (core reset cleared reference valid)" after a reset in level 1. soft_core. mem_tb "flow grant held through a core reset" and "read grant held through a core reset": a request waiting in the arbiter through the reset
     - mem_tb "core reset: descriptors offered in it are taken right after" (cycle 5)
   * - soft core
     - Result and video
     - out_tb "core reset" (line 9 of a frame), "core reset in level 0" (before the first active line) and "core reset, search done" (after the last row). soft_core (output of frame 2), soft_core_done (output of frame 1 once SEARCH_BUSY reads 0)
     - out_tb "pass after a core reset": the level-0 start pulse and first results come in the first core cycles after the reset, and the frame is valid
   * - soft core
     - Events
     - soft_core: SEARCH_ABORTED raised, frame 3 not searched. core_reset_trigger: resets 125 ns, 6 ns and 1 us before a trigger reaches out and 100 ns after it, each counted in SEARCHES_ABORTED when the search had started. ctrl_tb: a search that starts after the SOFT_RESET write is counted, one that ends before it is not. mem_tb "core reset 0 to 4 mem cycles before a trigger"
     - core_tb: the trigger of frame 9 comes in the first core cycle after the reset, and frame 10 is searched against it
   * - soft out
     - Result and video
     - out_tb "out reset" (active lines of frame 2) and "out resets in a pass". soft_out
     - out_tb "triggers at out resets": the output restarts in blanking and locks to a trigger in its first clock
   * - soft out
     - Events
     - out_tb "out reset": a reset between a trigger and its frame drops the pending frame. mem_tb "out reset 0 to 4 mem cycles before a trigger"
     - out_tb "triggers at out resets": a trigger in the first out clock after the reset locks its frame, and one in the last clock of the reset is dropped
   * - CAM_LOCK
     - Camera pins
     - lock_drop (capture of frame 5). cam_tb "CAM_LOCK low at line 5"
     - lock_drop and nominal: frames in progress at the camera's return are not captured. The VSYNC case of soft cam covers the release of the same cam reset
   * - CAM_LOCK
     - Pyramid port
     - cam_tb "CAM_LOCK abort sends at most one abort entry"
     - mem_tb "cam reset: pyramid entry offered in it is taken right after" (the hold is the cam reset)
   * - CAM_LOCK
     - Events
     - lock_drop: CAM_LOCK low during the search of frame 1, which completes. core_tb "frame 15 is not searched (camera lost before it)"
     - return_phase_settle: a CAM_VSYNC 21 us and 19 us after CAM_LOCK rises, shortly after the cam reset ends. lock_chatter: CAM_LOCK falls again 13 us after each return in its long high times
   * - Watchdog
     - Camera pins
     - clock_stop, free_run_return. cam_tb "cam held in reset while CAM_PCLK is stopped". ctrl_tb watchdog cases. watchdog_race: CAM_PCLK back 0.58 us before the timeout, one watchdog abort. cam_tb "clock back 2.4, 1.0 and 0.2 us before the watchdog"
     - clock_stop: capture resumes after the return and flow is valid by the second frame. The first cycle is the release of the same cam reset as above
   * - Watchdog
     - Pyramid port
     - cam_tb "stopped clock" abort
     - As for CAM_LOCK
   * - Watchdog
     - Events
     - clock_stop: no trigger for three periods, the output free-runs. free_run_return
     - Cannot occur, as for CAM_LOCK
   * - PLL A lock
     - mem ports and SDRAM pins
     - ctrl_tb "mem reset asserted when PLL A loses lock" and "PLL A lock loss resets mem alone". pll_mem_loss: PLL A unlocked for 100 us in the level-0 search of frame 2 and the capture of frame 3, both aborted, the SDRAM initialized again, settings and counters kept, frame 5 valid
     - ctrl_tb "mem released once PLL A locks again". pll_mem_loss: STATUS read in the first ctrl cycle after LOCK rises, SDRAM_READY low for at least 200 us after it
   * - PLL B lock
     - core ports, result buffers, SPI and registers
     - ctrl_tb "PLL B loses lock": settings, IRQ_STATUS and the statistics window reset, counters kept, HOST_IRQ_N high, a read in the loss returns zero. pll_core_loss: PLL B unlocked for 100 us in the level-0 search and output of frame 2 and the capture of frame 3, settings reset, counters kept, frame 5 valid. cam_tb "PLL B loss during capture": one abort, ABORT_CAUSE 0
     - pll_core_loss: STATUS read in the first ctrl cycle after the ctrl reset, SETTINGS_RESET set, the events of the loss in IRQ_STATUS 1 us later. The release design failed two of these checks, and the mended one passes them (see faults found). ctrl_tb "loss of PLL B during a search": SEARCH_ABORTED 1 us after the ctrl reset, counted once. ctrl_tb "core released on PLL B lock" covers the first lock

The first-cycle test of the current read port stands for all four read ports, which are instances of one module with the same reset wiring.

Frame counter wrap
------------------

Complete frames are numbered 0 to 65531 and the count then wraps to 0 (specification, camera loss and frame validity). Frame n uses pyramid buffer n mod 3 and flow buffer n mod 2.

The product has no way to load the frame counter, and 65,532 frames cannot be simulated, so every wrap test forces its start:

- The model takes the number of its next frame from ``Sequencer::set_next_number``, and ``flowmodel run --first-number N`` passes it on. Only tests use it.
- The capture testbench writes capture's ``frame_number`` from C++ (made writable by ``tb/cam/cam_tb.vlt``) with a value up to two frames before 65531. The value equals the current count mod 3, so the buffer index is the one that count would have.
- The top-level testbench deposits ``dut.capture.frame_number`` once the cam power-on reset has ended and before the first frame, from the scenario key ``first_number``. The buffer index is 0 then, so the number must be a multiple of 3. The model run of the scenario gets the same number.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Test
     - What crosses the wrap
     - Checks
   * - model ``sequence_frame_number_wrap``
     - 65530, 65531, 0, an aborted capture, 1
     - Numbers, frame 0 searched against frame 65531 with its temporal seeds as without a wrap, no number for the aborted capture, rotation over three pyramid and two flow buffers
   * - cam_tb "counter wraps from 65531 to 0"
     - From the deposit to 65531, a CAM_LOCK abort, then 0 and 1
     - Every frame end number and its pyramid buffer (number mod 3), no number for the aborted frame
   * - frame_wrap
     - 65529, 65530, 65531, 0, 1 through the pins
     - STATUS.FRAME_NUMBER, every FLOW_D word and stored vector of frames 65530 to 1 (flow buffers 0, 1, 0, 1), and pyramid buffers 1, 2, 0, 1 against the model's pyramids

The pyramid buffer check is new in the top-level testbench and runs in every scenario, for each frame whose stored vectors are compared: pyramid buffer n mod 3 must still hold that frame's three levels when the next frame has ended.

Trigger periods, crossing windows and statistics passes
-------------------------------------------------------

A trigger can abort a search, be ignored by the output or fall into a reset on the far side of its crossing, and a statistics pass can meet an out reset or the shortest gap before the next frame. We test each case at the lowest level that can place it, and say under the test why the pins cannot reach what it covers. The results are those of commit feea1cc, whose RTL is that of bb88be3.

Short vertical blanking (short_blanking)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A search ends at the next trigger, complete or aborted, and runs at most 16 rows ahead of the output, so a frame is searched to its end only when its next trigger comes at least D + (ACTIVE_LINES - 16) output lines after its own. That is 30.87 ms at full size and 3.667 ms at 80 lines. short_blanking cuts the camera's vertical blanking so that the triggers after frames 2, 3 and 5 come 3.20 ms after the one before, and the trigger after frame 4 comes 4.00 ms after it. From frame 2 on the camera lines are 1602 samples long, which moves two of the three aborts into a burst of search-port traffic. CONTROL.TEMPORAL is cleared, so that the lines a frame sends before its abort do not depend on the aborts before it.

Every frame is compared with the model run with the same aborts. With ``period_rule on`` the testbench also counts the searched frames lost against the bound above, and does not judge periods within 100 us of it. The flow_top assertion of review row R24, that no search port trades while unit_rst or search_port_rst is high, runs through every abort.

- Frames 2, 3 and 5 are lost and frames 1 and 4 are kept, 3 of 5 as the bound gives. The assertion holds, and every check passes except the reset values (see runs).
- On a copy of rtl/ with the old order (``unit_rst <= core_reset || search_reset``) the assertion stops the run at 22.55 ms, with a trade while unit_rst is 1 and search_port_rst is 0.

Two triggers in one locked frame (close_triggers)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output ignores a trigger that comes while a locked frame is pending, or whose locked frame would start before the last one has ended. With the nominal camera the next trigger comes 25,600 clocks after a locked frame ends, so nominal forces the event in its register sweep. close_triggers makes it at the pins. Frame 2 ends with one blank line after its active lines and frame 3 has 1300-sample lines, so the trigger of frame 3 comes 2.31 ms after that of frame 2. Its locked frame would start D - 4 lines later, inside the frame of frame 2, so the output ignores it. The same trigger cuts the level-0 search of frame 2.

The testbench predicts TRIGGERS_IGNORED from the rule above, fails a missing locked frame of any trigger that the rule does not ignore, and requires SEARCH_ABORTED and TRIGGER_IGNORED among the interrupt events.

- TRIGGERS_IGNORED reads 1 from the frame after the ignored trigger on, and IRQ bit 6 pulls HOST_IRQ_N low and is released by its clear. Every check passes except the reset values (see runs).
- On a copy of rtl/ whose output ignores a trigger only while a locked frame is pending (``trigger_ignored = trigger_valid && pending`` in video_out.sv), 7 more checks fail. The locked frame of frame 3 cuts the frame of frame 2 after 75 of its 80 lines, the statistics window shows frame 3 unlike the model, and TRIGGER_IGNORED is never raised.

Out resets inside a statistics pass (out_tb "out resets in a pass")
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output testbench takes the snapshot words as ctrl does. Word 0 opens a block, only the next index is taken, a gap or a "none" word drops the block, and word 28 of an unbroken block publishes. Each publication is compared with the model's statistics of the frame's level-0 entries, and every out reset must be followed by a "none" word before the next locked frame can start. This host runs in every case of the bench.

The case resets out for 16 clocks in the passes of five valid frames: 4 clocks after word 0 is taken, 1 clock after word 14, while word 28 is offered and held back, and 1 and 12 clocks after word 28 is taken. The first three must publish nothing and the last two must publish, and every later frame publishes its own snapshot.

- 3 snapshots are published, each equal to the model.
- A copy of motion_stats.sv whose pass runs on through an out reset (``pass_through_reset`` in ``tb/out/mutations.txt``) publishes 6, 3 of them after a reset, and every case fails on the missing "none" word.

The pins cannot place these resets. The pass of 29 words lasts about 4.1 us (143 ns a word, design review R22), an out reset comes from a SOFT_RESET write through SPI and ctrl's reset generator, and the top-level sink judges the last line of a frame only 27 us after the frame ends, so the top-level stats scenario places its out reset after the pass. The host of this bench takes the words at the port of out_top with a round trip of 6 out clocks. The crossing into ctrl is therefore not simulated here, and neither is the ctrl half of review row R19, a reset that reaches ctrl 20 to 63 ns after word 28 has left.

Shortest gap before a statistics pass (out_tb "return cuts at clock 1")
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entries are not counted while a pass runs, so the pass that follows a frame end must finish before the next frame's first entry. The shortest gap is a free-running frame cut by a locked frame in the first clock of a line that still cuts it. A lock in the last clock of a line starts the locked frame on the line boundary without a cut. The cut line ends 1,399 clocks after the lock, the locked frame's first active clock follows 4,201 clocks after the cut frame ends, and the pass's first entry comes two clocks later (4,203 clocks, design review R23).

The case returns the camera with its lock in that clock and searches the returning frame. It checks the gap of 4,201 clocks, the locked frame valid and its snapshot equal to the model.

- The case passes.
- With a ctrl that takes a "none" word only N clocks after it is offered (``--none-wait N``), it passes up to N = 4,170 and fails from 4,171 on, because the first entries of the locked frame are not counted (count 29,332 against the model's 29,351 at N = 4,200). At N = 4,300 every case with a gap of 5,600 clocks still passes, and of the other short cases only "out reset" fails, from N = 4,207 on.

The pins cannot aim a lock at one out clock. The trigger reaches out up to 10 us after the last input line, and up to 50 us while the search of the frame before still runs (specification, frame schedule), and the free-running grid follows the out clock, so this gap is tested in the output testbench only.

Resets next to a trigger or a descriptor (mem_tb)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A crossing can still send in the first three source cycles of a reset on its far side, and the far side drops what it receives then (specification, resets). TRIGGERS_LOST counts only the triggers that mem cannot offer, for the reason given there.

The memory testbench writes a frame end into the pyramid port, which makes a trigger, and raises a core or an out reset 0 to 15 mem cycles later, in 16 trials for each. It measures the distance from the first mem edge that can see the reset to the edge that offers the trigger. A trigger at distance 0 to 2 must be neither delivered nor counted, one at 3 or more must be counted in TRIGGERS_LOST and not delivered, and every distance from 0 to 4 must occur. For descriptors it raises a mem reset and offers a current-port read descriptor or a flow descriptor 0 to 4 core cycles later. A descriptor taken while mem is in reset must never reach a walker, and one taken after the reset must be carried out.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - mem_tb "core reset 0 to 4 mem cycles before a trigger"
     - Distances 0 to 2 dropped and 3 to 6 counted, and a reset up to 4 mem cycles after the trigger drops it in flight (passes)
   * - mem_tb "out reset 0 to 4 mem cycles before a trigger"
     - The same (passes)
   * - mem_tb "mem reset 0 to 4 core cycles before a read descriptor"
     - Taken in reset and dropped at 0 to 2, taken after the reset and carried out at 3 and 4 (passes)
   * - mem_tb "mem reset 0 to 4 core cycles before a flow descriptor"
     - The same (passes)
   * - mem_tb "flow grant held through a core reset (next number)"
     - A 120-word request waits in the arbiter through a 16-cycle core reset, and the controller is freed -6 to 8 and 67 mem cycles from the end of the cancel. The cancelled burst is never run, and the next descriptor completes with exactly its words and one done flag (passes with the RTL of ad0d396)
   * - mem_tb "flow grant held through a core reset (number reused)"
     - The same with the cancelled number, and the cancelled area holds no other words (passes with the RTL of ad0d396)
   * - mem_tb "read grant held through a core reset (number reused)"
     - The same on the reference port, whose next descriptor gets exactly its own words (passes with the RTL of ad0d396)

Each fails on a planted fault of ``make -C tb/mem mutants``:

- ``trigger-window-stages``, a third synchronizer stage in the core trigger crossing, leaves distance 3 dropped and uncounted, and the core trigger check fails.
- ``lost-without-out``, TRIGGERS_LOST taken from the core crossing alone, counts no out trial, and the out trigger check fails.
- ``kept-in-far-reset``, a destination that keeps a word arriving in its own reset, delivers every trigger at distance 2 and below after the reset and walks every descriptor taken in reset. All four checks fail, and so does "mem reset in mid-traffic".
- ``late-grant``, an arbiter that keeps a chosen request after its port has withdrawn it, runs the cancelled burst at every distance. The ports take it as stale up to distance 1 and as live from 2 on, and the three grant checks fail.

The pins cannot place a reset to a mem or core cycle against a trigger or a descriptor, because a soft reset comes from an SPI write through ctrl's reset generator and synchronizers. The top-level scenarios only bound TRIGGERS_LOST by the number of core and out resets, and nominal forces its event.

Planted faults
--------------

Every new test failed once, on an edited copy of the design or the model, or on the design itself before a fix.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - Planted fault
     - Result
   * - model ``sequence_frame_number_wrap``
     - ``kFrameNumberLast`` 65535
     - 4 checks fail (number 65532 after 65531)
   * - cam_tb wrap
     - capture ``FRAME_NUMBER_LAST`` 65535
     - 3 checks fail
   * - frame_wrap
     - capture ``FRAME_NUMBER_LAST`` 65535 (``make -C tb/top mutant``)
     - 3 checks fail (STATUS.FRAME_NUMBER 65532 and 65533 where 0 and 1 are due). The buffers keep their rotation up to 65535, so in five frames only the number shows it
   * - frame_wrap
     - none planted: the design itself (reference buffer of frame 0)
     - 4 checks fail, fixed
   * - frame_wrap, SPI frame in the first ctrl cycle
     - SPI slave armed only by two high samples of SPI_CS_N (``make -C tb/top mutant``)
     - ID reads 0, 1 check fails
   * - reset_release
     - none planted: the design itself (SPI slave before its fix)
     - CONTROL reads 0, fixed
   * - mem_tb no transfer in reset, offers through resets
     - pyramid port ready in a cam reset, flow or read descriptor port ready in a core reset (``mutants`` target)
     - each caught by the reset monitor
   * - mem_tb all domains in mid-traffic
     - flow descriptor port ready in a core reset
     - fails
   * - out_tb "triggers at out resets"
     - the schedule leaves reset for a cycle when a trigger comes (``trigger_in_reset``)
     - FLOW_VSYNC of a frame that must not start
   * - out_tb "pass after a core reset"
     - the start pulse ignored while the reset synchronizer still reads the out reset (``start_after_core_reset``)
     - a row sent as zeros, 2 valid frames of 3
   * - core_tb trigger after a core reset
     - triggers ignored while the sequencer waits for its ports
     - frame 10 not searched, 7 checks fail
   * - mem_tb grant held through a core reset
     - none planted: the design itself (release 1.0). An arbiter that keeps a withdrawn request (``late-grant``)
     - release 1.0 runs the cancelled burst as live at every distance from 0 on, with 120 words of the next descriptor, and all three checks fail. ``late-grant`` from distance 2 on
   * - core_tb stray done flags
     - none planted: the design itself (release 1.0)
     - both flags end in a flow write overrun and an aborted search, 15 checks fail
   * - cam_tb VSYNC after a soft cam reset
     - none planted: the design itself
     - frame lost, fixed
   * - out_tb "RESET_N in a frame"
     - statistics not cleared (``stats_not_cleared``)
     - FRAMES_VALID and FRAMES_INVALID wrong
   * - short_blanking
     - unit_rst following the search reset, the order before review row R24 (copy of rtl/)
     - the flow_top assertion stops the run at 22.55 ms
   * - close_triggers
     - a trigger ignored only while a locked frame is pending (copy of rtl/)
     - 7 more checks fail, TRIGGER_IGNORED never raised
   * - locked_gap
     - none planted: the testbench before it took a line that FLOW_VSYNC ends more than 1400 clocks after its start as a whole line and a cut blank line. A copy of rtl/ that ignores a trigger whose locked frame would start less than a line after the last one ends (``BUSY_LIMIT`` less 1400 clocks)
     - the earlier testbench fails the active line of 2376 clocks at 10.368 ms, which is the last active line of frame 0 and the 976-clock blank line after it. The copy fails 4 checks, with TRIGGERS_IGNORED 1 and no locked frame for frame 1
   * - late_trigger
     - none planted: the testbench before T depended on the search state, with 10 us for every frame. The 50 us bound set to 5 us
     - the earlier testbench fails 2 checks, frame 3 starting 10.44 us after D and its latency of 4.144 ms against 4.143 ms. With 5 us the same two checks of frame 3 fail, and frames 0 and 1 keep the 10 us bound and pass
   * - out_tb "out resets in a pass"
     - the pass runs on through an out reset (``pass_through_reset``)
     - 6 snapshots published where 3 are due
   * - out_tb "core reset", "core reset in level 0", "core reset, search done"
     - none planted: the release 1.0 RTL, and completed rows cleared by a core reset (``core_reset_clears``)
     - completed rows sent as zeros, LATE_LINES 0 where 20 and 36 are due, 2 valid frames of 3
   * - out_tb "pass closed in its frame", "ignored triggers", "ignored by one clock"
     - none planted: the release 1.0 RTL, and late lines counted only while the pass is open (``late_while_open``)
     - LATE_LINES 8 where 30 are due, 0 where 37 are due
   * - out_tb "pass closed before frame", "search ends in level 1"
     - none planted: the release 1.0 RTL, the pending frame's level-0 mark not carried into its frame (``pending_mark_dropped``), and every pending frame marked as searched (``every_pending_searched``)
     - "pass closed before frame" gives LATE_LINES 0 where 40 are due on the release RTL and under ``pending_mark_dropped``, which fails no other case. ``every_pending_searched`` gives LATE_LINES 80 where 0 are due in "search ends in level 1" and fails every other short case as well
   * - soft_core_done
     - none planted: the release 1.0 RTL
     - lines 77 to 79 of frame 1 sent zero, 1 check fails
   * - ``late_rule`` in close_triggers, short_blanking, soft_core, soft_core_done
     - none planted: the release 1.0 RTL
     - LATE_LINES 19 of 54, 54 of 66, 0 of 36 and 0 of 3 zero lines. soft_mem passes
   * - out_tb "return cuts at clock 1"
     - ctrl takes the "none" word 4,171 clocks or more after it is offered (``--none-wait``)
     - the first entries of the locked frame are not counted
   * - mem_tb trigger windows
     - third synchronizer stage, TRIGGERS_LOST from the core crossing alone, destination keeping a word that arrives in its reset (``make -C tb/mem mutants``)
     - the core check, the out check and both checks fail, in that order
   * - mem_tb descriptor windows
     - destination keeping a word that arrives in its reset
     - descriptors taken in the reset are walked
   * - mem_tb "core trigger within its bound of the frame end"
     - the pyramid port leaves the entries of its two-entry register stage out of its count of waiting entries (``unstaged-count`` of ``make -C tb/mem mutants``)
     - The core trigger of every frame that ends clear of a mem reset is timed from its frame end entry. The bound is 10 us with the search ports idle and 56 us under the bench's traffic, whose 200-word rows let a pyramid burst wait 868 mem cycles where the specification's frame schedule allows 748. Four frames are followed by 100 us without entries, two under traffic and two idle. With the fault the last burst of a frame waits for the next frame's entries, and those four triggers come 100.84 to 102.25 us after their frame ends, so this check and "no data or protocol error" fail. ``make -C tb/mem run`` and ``seeds`` pass on rtl/ with 25 checks on each of seeds 1 to 9, the longest trigger 0.86 us idle and 10.99 us under traffic
   * - cam_tb RESET_N at line 8
     - frame counter not cleared by RESET_N
     - 5 checks fail
   * - ctrl_tb PLL A lock loss
     - reset generator ignores the PLL lock
     - 5 checks fail
   * - ctrl_tb read across RESET_N
     - SPI slave without the wait for SPI_CS_N high
     - CONTROL reads 0
   * - ctrl_tb first cycle after RESET_N
     - SPI slave armed only by two high samples of SPI_CS_N
     - ID reads 0
   * - ctrl_tb SETTINGS_RESET
     - SETTINGS_RESET cleared instead of set by a ctrl reset
     - 3 checks fail, after RESET_N, after the writes to other registers and after the loss of PLL B
   * - ctrl_tb "PLL B loses lock", settings
     - CONTROL and TEXTURE_THRESHOLD reset by RESET_N only
     - 3 checks fail (SETTINGS_RESET, CONTROL and TEXTURE_THRESHOLD after the loss)
   * - ctrl_tb "PLL B loses lock", counters
     - every count held in the register file cleared by a ctrl reset
     - IRQ_STATUS 0x0E73 instead of 0x0811, SEARCHES_ABORTED and CAMERA_LOSSES one lower
   * - pll_mem_loss, SDRAM initialized again
     - the mem reset generator ignores the lock of PLL A after power-up
     - 28 checks fail, among them SDRAM_READY never read low and frame 2 sent valid although its search must be aborted
   * - pll_mem_loss, registers kept
     - ctrl also reset by a loss of lock of PLL A
     - the first STATUS frame falls into the ctrl reset and reads zero, which fails only since PLL_CORE_LOCK is checked in it (bb02910), and TEXTURE_THRESHOLD, IRQ_ENABLE and STATS_CONTROL read their reset values
   * - pll_core_loss, settings and SETTINGS_RESET
     - CONTROL, TEXTURE_THRESHOLD and SETTINGS_RESET kept through a ctrl reset
     - SETTINGS_RESET 0 in the first frame after the loss, TEXTURE_THRESHOLD still 120
   * - pll_core_loss, counters kept
     - FRAMES_CAPTURED cleared by the core reset
     - FRAMES_CAPTURED 3 before and 0 after the loss, and IRQ_STATUS 0x210 (FRAME_CAPTURED raised by the loss)
   * - pll_core_loss, pins during the loss
     - SPI slave and the pin registers left out of the ctrl reset
     - the ID read during the loss returns 0x464C4F57
   * - pll_core_loss, events of the loss
     - CAPTURE_ABORTED not raised for an abort counted in cam
     - IRQ_STATUS 0 after the loss, CAPTURE_ABORTED never seen
   * - pll_core_loss, ABORT_CAUSE and SEARCH_ABORTED
     - none planted: the release 1.0 RTL
     - 9 checks fail on R40 and R41. All 56 pass on the mend
   * - core_reset_trigger
     - none planted: the release 1.0 RTL
     - 2 of 61 checks fail: the reset 125 ns before the trigger of frame 1 (trigger at the core 80 ns and core reset 125 ns after the last SCLK edge) is not counted, and SEARCHES_ABORTED ends at 2 of 3
   * - core_reset_trigger, placement
     - a reset at a frame the scenario does not have, and one 250 ns before a trigger
     - 1 check fails ("never written and judged"), and 7 fail on the trigger dropped in the core reset, its own check and FRAMES_CAPTURED among them
   * - ctrl_tb core soft resets, PLL B lost during a search
     - none planted: the release 1.0 ctrl, with core_search_active left open
     - 7 checks fail: the search that starts after the write and the loss of PLL B are not counted, the one that ends before the write is
   * - make crossings
     - none planted: the release 1.0 RTL
     - fails on control.level_sync.d[3], SEARCH_BUSY from the OR at core_sequencer.sv line 222
   * - clock_stop_tb
     - none planted: the release design
     - 3 of 6 checks fail, frames 0 and 1 replayed with their old numbers, 10 old words from the plain FIFO
   * - soft_mem_stopped
     - none planted: the release design
     - 9 checks fail, 60 pyramid write commands in the stop, FRAMES_DROPPED 2, FRAME_DROPPED raised
   * - watchdog_race, cam_tb clock back cases
     - none planted: the release design
     - two aborts counted for the cut frame, ABORT_CAUSE 0x20 instead of 0x04
   * - soft_cam, cam_tb "PLL B loss during capture"
     - none planted: the release design
     - ABORT_CAUSE 0x20 instead of 0
   * - reset_n_search, placement
     - STATUS.SEARCH_BUSY reads zero
     - the STATUS read before the pulse fails
   * - reset_n_search, SETTINGS_RESET after RESET_N
     - SETTINGS_RESET not set by a RESET_N after power-up
     - the first STATUS after the pulse and the reset values fail
   * - reset_n_search, FRAME_NUMBER after RESET_N
     - the FRAME_NUMBER source kept through a RESET_N after power-up
     - FRAME_NUMBER 2 after the pulse, and the reset values fail
   * - reset_n_output, frames after RESET_N
     - capture's frame counter kept through a RESET_N after power-up
     - 15 checks fail, FRAME_NUMBER, LAST_VALID_FRAME, STATS_TAG and the stored vectors
   * - reset_n_search_noreset
     - the model run without its reset_n event
     - 18 of 61 checks fail, the numbers, outputs, stored vectors and statistics after the pulse
   * - DMA arbiter equivalence (``make -C tb/mem equiv``)
     - port 1 served before port 0 (``make -C tb/mem equiv-mutant``)
     - 9 of the 97 paired cells unproven (grant and grant_port), so the proof fails. The arbiter of rtl/ is proven equal, register by register in every cycle, to its form at 6d04ec4

The ctrl_tb faults were run with ``make -f tb/ctrl/Makefile mutant``, where each run also shows the 7 watchdog failures of the unedited design. The top-level faults were planted in one copy of rtl/ in the build folder. Each is switched on by its own plusarg 1 ms into the run, after the power-up checks, and each ran alone on the scenario named, on ab00371 and for PLL A's registers on bb02910.

Faults found
------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - Cause
     - Fix
   * - Frame 0 after the wrap is matched against itself
     - The sequencer took the reference buffer as mod3(n - 1), and n - 1 is 65535 for n = 0, whose buffer is 0
     - The buffer before the current one (core_sequencer)
   * - A read whose first SCLK pulse falls in the ctrl reset becomes a write of zero to CONTROL
     - The SPI slave counted bits from the first SCLK edge after the reset, so the rest of the frame was taken shifted by one bit
     - A frame counts only after SPI_CS_N was seen high out of reset (spi_slave)
   * - A frame whose VSYNC edge comes in the first cycles after a cam reset is lost
     - vsync_last was held at 1 in reset, the pyramid port's ready is low for about five cycles after a reset and counted as an overflow, and the lagging reset_seen counted the new frame as aborted
     - vsync_last follows the pin, overflow needs a waiting entry, and a frame opened after the reset is not counted (capture)
   * - A search cut by a loss of lock of PLL B is neither counted in SEARCHES_ABORTED nor raised as SEARCH_ABORTED
     - The core reset ends the search without its abort pulse, and ctrl counts only the core soft resets issued while SEARCH_BUSY is set
     - ctrl_top keeps whether a search was active through the core reset and counts it as the reset ends (design review R40). pll_core_loss, core_reset_trigger and ctrl_tb pass
   * - A core soft reset just after a trigger is not counted in SEARCHES_ABORTED
     - ctrl counted at the write from its synchronized SEARCH_BUSY, which a search that has just started has not set yet
     - As for the loss of PLL B (R45). core_reset_trigger fails on release 1.0 at 125 ns
   * - SEARCH_BUSY crosses into ctrl from logic
     - search_busy was the OR of running, pending and go, and go is an AND of four registers that can pulse
     - Registered in core_sequencer (R47). make crossings fails on release 1.0
   * - A capture cut by a cam reset of another origin reads ABORT_CAUSE 0x20 instead of zero
     - capture takes bit 5 from two synchronizers of the SDRAM state that the cam reset itself clears
     - Both synchronizers are reset by RESET_N alone (mem_top). soft_cam, pll_core_loss and cam_tb "soft cam reset" and "PLL B loss during capture" pass on the mended design
   * - A mem reset while CAM_PCLK is stopped replays old capture entries, 60 pyramid write commands and FRAMES_DROPPED from 0 to 2 in soft_mem_stopped
     - The write side of async_fifo sees the read-side reset only on its own clock, so the read side restarts and loads the old write pointer
     - The read side waits for the write side to acknowledge its pointer clear (async_fifo). Still failing: the acknowledge is taken from the clear synchronizer, whose reset value of 1 ends the request at the first mem edge after the reset, and clock_stop_tb and soft_mem_stopped fail as on the release
   * - A frame cut by the watchdog is counted twice when CAM_PCLK restarts just before the timeout (R30)
     - ctrl counts the watchdog abort and raises abort_taken one ctrl cycle after it holds cam in reset, and capture sees the reset first and counts the frame again
     - capture sees the reset through six stages and abort_taken through two. watchdog_race and the three cam_tb restarts pass on the mended design

Gaps
----

- PLL lock loss with stopped clocks. The behavioural PLL keeps its outputs running while it is unlocked, which is assumed, and a loss with stopped or drifting outputs is not run.
- Each PLL loses lock once, for 100 us, at one place in the frame. A loss that cuts an SPI frame (R35), a loss after SOFT_RESET writes (R27) and a loss while CAM_PCLK is stopped (R28, R29) are not run.
- The IRQ_STATUS check after a loss of PLL B expects the two aborts and nothing else, which holds because pll_core_loss places the loss where no output frame ends and no capture completes. Another place needs a wider expectation.
- The counts that ctrl holds itself (CAMERA_LOSSES and the watchdog aborts) are zero before the loss in pll_core_loss, so the check that no counter falls sees only counts copied from other domains.
- RESET_N in mid-traffic is pulsed once in each of two scenarios. The first frame captured after the pulse, where the model starts again, is named in the scenario's events file, so a pulse moved to another line needs that file changed too.
- The pyramid port of the capture testbench is a plain FIFO whose model drops the open frame when it sees the cam reset. The device's write port keeps the entries written before a cam reset and closes the frame with an abort entry. When a frame is cut with data words still in the FIFO, the model reports them as data with no open row. A CAM_VSYNC sweep placed before the frame-number wrap case moved that case to such a phase, so the sweep runs after it.
- Events in the first cycle after RESET_N, a PLL lock loss or a mem reset cannot occur, because the next event needs a complete frame after SDRAM initialization. After a camera return the deserializer keeps CAM_VSYNC at least 20 us away, and a frame end or abort comes later still.

Runs
----

These were run on the final RTL of this work. The top-level run had three scenarios side by side on three cores and took 18 minutes. The two new scenarios are shorter than the others (205 s and 139 s against up to 359 s there), so at the CI's 12 jobs they add no round.

=====================  ==========================================================================
Command                Result
=====================  ==========================================================================
make lint              0 failures
make model-tests       760 checks pass
make mem-tb            self-test 23 checks, testbench 17 checks pass, and seeds 2 to 9 pass (``make -C tb/mem seeds``)
make cam-tb            255 checks pass, also with seeds 2 to 4
make ctrl-tb           172 checks pass
make out-tb            21 cases pass (20 short, 1 full size)
make core-tb           88 checks pass
make top-tb-ci         12 of 12 scenarios pass (JOBS=3), frame_wrap with 30 checks, reset_release with 18
make mutants           4 of 4 planted faults caught
make pack              Synthesis and packing pass, 68,719 logic cells and 47,290 flip-flops
=====================  ==========================================================================

The full-size top-level run, the gate-level smoke bench and the four-state run were not repeated on these changes, and place and route was not run. They were repeated later on the closing RTL, commit 05969f3, and all pass (runs/full-size-sims-05969f3.md), and its netlist was placed and routed (runs/pnr-7.md).

The tests of trigger periods, crossing windows and statistics passes, of PLL lock loss and RESET_N, and of the camera return were written and run on their own first, each with at most two cores on a shared machine. Their runs on a planted fault are listed under planted faults.

=========================  ======================================================================  ==================
Run                        Result                                                                  Commit
=========================  ======================================================================  ==================
make mem-tb                Self-test 23 checks, port-reset, testbench 21 checks pass (4 new),      feea1cc
                           also with seeds 2 to 9 (``make -C tb/mem seeds``), 59 s with the build
make out-tb                23 cases pass (22 short, 2 of them new, and 1 full size)                feea1cc
make -C tb/mem mutants     The three new faults detected                                           feea1cc
tb/out mutant              ``pass_through_reset`` detected                                         feea1cc
Planted copies of rtl/     The old unit_rst order stops short_blanking, the narrow ignore rule     feea1cc
                           fails close_triggers
New PLL and RESET_N runs   pll_mem_loss 53 checks, reset_n_search 57 and reset_n_output 61 pass,   bb02910
                           pll_core_loss fails 9 of 55 (R40, R41)
reset_n_search_noreset     18 of 61 checks fail, as they must                                      bb02910
=========================  ======================================================================  ==================

All of them were then run together in ``make ci`` on the merged tree (1e67bc2), with eight scenarios side by side on a machine that also ran four place-and-route jobs. Every stage passed in 17.5 minutes. ``make top-tb-ci`` passed 22 of its 23 scenarios, and pll_core_loss failed 9 of its 55 checks on R40 and R41 as listed. ``make cam-tb`` passed 291 of 292 checks, and the miss is the listed check of R41. ``make ctrl-tb`` passed all 417 checks. The scenario wall times were 130 to 280 s, so at the CI's 12 jobs the 23 scenarios run in two rounds. The release runs are recorded in the README.

Camera return
-------------

The camera is declared back when CAM_LOCK has been high for 10 us while the heartbeat has toggled within every 64 us, with at least one toggle since the loss. The deserializer keeps CAM_LOCK high and CAM_PCLK running for 20 us before the CAM_VSYNC of the first frame to be captured (specification, camera loss and frame validity). We test the watchdog alone in the control testbench and the whole return at the pins. There the return is the later of the CAM_LOCK rising edge and the first CAM_PCLK edge after a stop, and the second complete frame whose CAM_VSYNC comes at least 20 us after it must be a valid output frame, with no other allowance.

The model is told which frames are captured by the scenario's events file. At the end of each run the testbench holds the events file against the camera's own timing, so that a wrong file fails the run instead of bending the comparison (tb/top/README.md, camera loss). A CAM_VSYNC between 10 and 20 us after a return may be captured or not. The scenarios keep every CAM_VSYNC out of that window except one in return_phase_settle, where an alternative events file accepts both outcomes.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Test
     - Cases
     - Result
   * - ctrl_tb watchdog cases
     - Return 10 us after CAM_LOCK rises, and a 100 ns lock glitch that restarts the 10 us. Return 10 to 12.9 us after CAM_PCLK restarts. A 200 ns lock drop just after a heartbeat toggle returns the camera only 10 us after the next toggle. CAM_PCLK stopped and CAM_LOCK low together, the lock back 20 us later, no return until the clock runs. 20 high times of 9 us give no return, then 3 of 15 us give three returns and three losses. A restart just after a toggle, so that the next toggle comes 128 samples late: return and cam reset release within 12.9 us. Toggles 59.4 us apart keep the camera, 68.2 us apart lose it at every gap
     - 388 checks pass on bb88be3 (6edebfd). The watchdog of eecdddf fails 26
   * - cam_tb heartbeat and capture arming
     - Heartbeat toggles every 128 cam cycles through every reset. CAM_VSYNC 0 to 4 cam cycles after the release of a soft cam reset, with the SDRAM-ready and mem-reset synchronizers cleared by the cam reset as in mem_top, gives a complete frame and no abort
     - Pass on bb88be3 (5ced893), 291 of 292 checks, the miss being R41 of the design review. The capture of eecdddf fails the heartbeat and aborts the edges 0 and 1 cycle after the release
   * - lock_drop
     - CAM_LOCK returns 0.57 ms before the CAM_VSYNC of frame 2, which is now captured, and in the middle of frame 5
     - Pass on bb88be3 (648b623), the first valid frame of each return is the one required. On the rtl/ of eecdddf the pin-level check fails the first return, with no valid frame by the deadline of frame 3
   * - return_phase
     - Returns in the middle of frame 0 (CAM_LOCK low and CAM_PCLK stopped, the clock restarting last), 1 ms before CAM_VSYNC (CAM_LOCK back inside a clock stop of 200 us) and 0.57 ms before it
     - Pass on bb88be3 (648b623). It failed at 9708d15 on CAMERA_LOSSES only, because the testbench took the power-up return to end 2 ms after RESET_N
   * - return_phase_settle
     - Returns 21 us and 19 us before CAM_VSYNC, during the output of the frame before. The frame 19 us after its return may be captured or not
     - Pass on bb88be3 (648b623). The device captures the frame 19 us after its return, so its flow is valid a frame early
   * - lock_chatter
     - CAM_LOCK 28 us low and 5.3 us high, with four high times of 23.3 us, in the active lines of frame 0 and across the CAM_VSYNC of frame 3
     - Pass on bb88be3 (648b623), six losses counted. It failed at 9708d15 on CAMERA_LOSSES only, as return_phase did
   * - full_camera_loss
     - At 1280x800, CAM_LOCK back 40 us before CAM_VSYNC after 130 ms, with CAM_PCLK stopped for 110 ms inside, and CAM_LOCK back 5 us after a CAM_VSYNC, whose frame is not captured
     - Pass on bb88be3 (6edebfd), 95 checks, valid flow from the second frame after each return (runs/camera-loss-6edebfd.md)
   * - four-state
     - The camera returns by itself before the checks begin, with no watchdog count deposited
     - Pass on bb88be3 (5ced893), cam leaves reset 12.8 us after RESET_N. On the rtl/ of eecdddf cam never leaves reset and the run fails

The return phase, the first captured frame, the first valid frame and the frame required for each return are in runs/camera-return-1.md. At 648b623 all 17 short scenarios of that tree pass, and the three of the camera return take 559 of the 3,975 s of scenario wall time. ``make cam-tb`` fails on the one check of R41, which stays in and is listed in tests/known_failures.txt.

Gate-level frames
-----------------

Scenario gate_frames runs the top-level testbench on the synthesized netlist of the short-frame parameter set (``make gate-frames``, part of ``make full`` and not of CI). Camera frame 0 is sent invalid, and frames 1 and 2 are searched and sent valid, frame 2 with temporal seeds. Every check runs as on the RTL, so every FLOW_D word of both valid frames, the stored vectors of the three levels, the pyramid buffers, the registers after each frame and the statistics window after each output frame are compared with the model. The netlist keeps no internal names, so the testbench's forces and deposits are left out of that build, and gate_frames needs none of them.

=============================================  ========  ======================================================  ===============
Run                                            Commit    Result                                                  Wall time
=============================================  ========  ======================================================  ===============
gate_frames on the RTL                         c14514f   PASS, 35 checks, 19.070 ms simulated                    107 s
``make gate-frames``                           c14514f   PASS, 35 checks, the same log as on the RTL             83 min
``make gate-frames``, edited model results     c14514f   FAIL, 2 of 35 (one FLOW_D word, one statistics bin)     42 min
``make gate-frames``                           10246e0   PASS, 36 checks, the sources of release 1.0             52 min
=============================================  ========  ======================================================  ===============

The 83 minutes are 10 for synthesis, 31 for the Verilator build on two jobs and 42 for the simulation at 7.5 us of device time per second (runs/gate-frames-c14514f.md). No simulation of the routed netlist with its SDF delays was run. Only the full-size netlist is routed, Verilator ignores SDF, and Icarus, which annotates it, cannot run the testbench's DPI calls into its C++ checks. After the merge of main at 1e67bc2, which leaves rtl/ unchanged, gate_frames has 36 checks, and ``make gate-frames`` passes them on the netlist of release 1.0 (runs/release-1.0.md).
