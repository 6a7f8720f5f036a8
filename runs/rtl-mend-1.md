# Mend of the release 1.0 RTL

Seven faults of release 1.0 were found at the pins of flow_top on the short-frame parameter set (design review R30, R40 to R47). The RTL change of ad0d396 mends all of them, 9391453 corrects the first form of the FIFO fix, and a27cbe5 corrects a comment. rtl/ of a27cbe5 is what place and route runs on (runs/pnr-9.md). Every test below was written against the specification by an engineer who did not write the change, run on the release RTL first and then on the mend.

| Fault | Cause | Fix | Test | Release 1.0 | Mend |
|---|---|---|---|---|---|
| Late grant after a port cancel (R42) | dma_arbiter kept a chosen request after the port withdrew it, and the ports took a grant after the cancel as live | the arbiter drops a withdrawn request, every port counts a grant in its cancel and the two cycles after it as stale, flow_writer takes only its oldest open descriptor's done flag | mem_tb grants held through a core reset (flow, reference), core_tb stray done flags in levels 2 and 1 | fail: the cancelled burst runs as live from distance 0 on, overrun and abort after a stray flag | pass on seeds 1 to 9, core_tb 215 of 215 |
| Core reset after a finished search (R43) | result_buffer cleared its completed-row counts on a core reset and out closed the pass | counts kept until the next level-0 pass is announced | soft_core_done, out_tb "core reset, search done" and "core reset in level 0" | fail: lines 77 to 79 of frame 1 sent zero | pass, frame 1 valid, snapshot published |
| Mem reset with CAM_PCLK stopped (R44) | the pyramid FIFO's read side restarted after its reset before the stopped write side had cleared its pointer | request and acknowledge of the pointer clear after every read-side reset | clock_stop_tb, soft_mem_stopped | fail: 3 of 6, and 9 checks (480 words written, FRAMES_DROPPED 2) | pass 6 of 6, soft_mem_stopped 60 of 60 |
| ABORT_CAUSE after a cam reset (R41) | mem_top's cam copies of SDRAM ready and mem reset were cleared by the cam reset | reset by RESET_N only | soft_cam, pll_core_loss, cam_tb "soft cam reset" | fail: 0x20 | pass: 0 |
| Frame counted twice near the watchdog timeout (R30) | the cam reset reached capture before ctrl's abort_taken | capture sees its reset through six stages, the flag through two | watchdog_race, cam_tb "clock back 2.4, 1.0, 0.2 us before the watchdog" | fail: FRAMES_ABORTED +2, 0x20 | pass: +1, 0x04 |
| Search cut just after it started not counted (R40, R45) | ctrl counted a core soft reset only when its synchronized SEARCH_BUSY was set, and a loss of PLL B not at all | a core-domain mark of an active search, kept through the core reset, counts one abort as the reset ends | core_reset_trigger, pll_core_loss, ctrl_tb three cases | fail: 2 of 61 (the reset 125 ns before a trigger), 9 of 55, 7 checks | pass 61 of 61, 56 of 56, 429 of 429 |
| LATE_LINES of a cut search (R46) | video_out counted a late line only while the frame's pass was open | a frame keeps that its level-0 pass opened | out_tb "pass closed in its frame" and "pass closed before frame", late_rule in five scenarios | fail: 8 against 30, 0 against 40 | pass |
| SEARCH_BUSY crossing from logic (R47) | search_busy = running or pending or go went straight into ctrl's synchronizer | registered in core | make crossings | fail: control.level_sync bit 3 | pass, 134 instances |

## The first form of the FIFO fix failed

ad0d396 cleared the read side's clear request when rd_peer_clear was high, but that synchronizer resets to 1 with the read side. The request therefore ended at the first mem edge after the reset, before a write side with its clock stopped had seen it, and the read side reloaded the old write pointer. In the unit bench the mem reset ended at 7.766 us, the request fell at 7.774 us with the write side's flag still 0, and rd_active rose at 7.789 us with the old pointer 206. clock_stop_tb and soft_mem_stopped failed on ad0d396 exactly as on release 1.0. 9391453 resets that synchronizer to 0, and both pass. The place and route started on ad0d396 was stopped after an hour of routing, because its RTL had the fault.

## What changed in the existing tests

- out_tb: the cases "ignored triggers" and "ignored by one clock" now expect LATE_LINES 37 and "core reset" 20, by the rule of the interface document, and the bench model no longer closes a pass on a core reset.
- core_tb waits one more edge for the registered SEARCH_BUSY after a trigger.
- ctrl_tb drives core_search_active one core cycle ahead of core_search_busy, as the core does.
- The cam_tb harness models mem_top's synchronizers reset by RESET_N only. With that harness alone the release capture also passes the R41 checks, so R41 is covered by soft_cam and pll_core_loss at the top level.
- mem_tb no longer compares the pyramid words at a trigger that reaches core after a mem reset has started, because the SDRAM model wipes its contents at a mem reset. Seed 6 met that case on the mend.
- `make -C tb/mem run` failed only on grep's status before, so a failing mem_tb passed CI. It now fails on the bench's exit status and closing line.

## Not run or not reached

- No top-level scenario makes release 1.0 fail on the late grant. 39 variants with triggers 2.3 to 2.5 ms apart were run, and in 120 aborts the arbiter held no request when the cancel began. The unit cases are the test.
- The ports' two-cycle stale window is reached only through the planted fault late-grant, because the mended arbiter always drops the request first.
- The sweep of R30 from 60 to 66 us is not run at the top level. watchdog_race places one restart 0.58 us before the timeout.
- The path of video_out that carries the mark of a pending frame into the frame is reached only by out_tb "pass closed before frame".
