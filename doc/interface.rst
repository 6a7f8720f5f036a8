Flow co-processor interface
===========================

The co-processor has five interfaces: the camera input on the left edge, the SDRAM on the top edge, and the flow video output, the SPI register bus and the board clock and reset on the right edge. This document gives what is seen at each port and register, fully enough to verify the device from its pins. The algorithm and the frame rules are in the specification.

.. include:: pin_table.rst

Camera input
------------

The deserializer sends YUV 4:2:2 with luma on CAM_D[7:0] and chroma on CAM_D[15:8], which is ignored. Every camera input is sampled on the rising edge of CAM_PCLK by a register in its I/O cell.

=============  ==========================================================================
Signal         Use
=============  ==========================================================================
CAM_PCLK       48 MHz sample clock. It may drift and may stop at any time.
CAM_VSYNC      Active high. Its rising edge starts a frame.
CAM_DE         Active high during the 1280 active samples of each of the 800 active lines.
CAM_HSYNC      Received and not used. Lines are delimited by CAM_DE.
CAM_LOCK       High while the deserializer link is locked. Low aborts the frame in capture and declares the camera lost.
CAM_PASS       High while the deserializer reports good data. Low during an active line aborts the frame.
CAM_D[7:0]     Luma, unsigned.
=============  ==========================================================================

The nominal frame is 1600 x 1000 samples at 48 MHz (33.333 ms). Capture accepts any blanking with at least one sample between lines and at least 5.2 us (250 samples) from the end of the last active line to the next CAM_VSYNC rising edge, which capture needs to send the last pyramid rows. A frame must have 800 lines of exactly 1280 samples before the next CAM_VSYNC, or it is aborted. The setup and hold that the pins need are derived in the camera input budget under I/O timing budgets.

After a loss the camera is back 10 to 12.9 us after the later of the CAM_LOCK rising edge and the first CAM_PCLK edge after a stop (specification, camera loss and frame validity). The deserializer must therefore keep CAM_LOCK high and CAM_PCLK running for at least 20 us before the CAM_VSYNC rising edge of the first frame that is to be captured after a loss. That frame is the first complete frame counted from the pins, and the second one carries valid flow, with no host action. A frame whose CAM_VSYNC comes less than 20 us after the return may be captured or not. A lock that stays high for less than 10 us never returns the camera.

Flow video output
-----------------

The output runs on OSC_48M. Every flow output is launched by a register in its I/O cell on the rising edge of the out clock. FLOW_PCLK is the out clock forwarded through an output DDR cell and inverted, so the outputs change near its falling edge and the SoC samples them on its rising edge, half a period (10.4 ns) later.

====================  ==================================================================
Item                  Value
====================  ==================================================================
Line                  1400 clocks (29.167 us)
FLOW_DE               High in clocks 0..1279 of each active line
FLOW_HSYNC            High in clocks 1300..1339 of every line, active and blank, except a blank line that a frame start cuts before clock 1340 (specification, output frames)
Active lines          800 per frame
FLOW_VSYNC            High for the two lines that start 4 lines before the first active line
Locked frame          First active line starts D = 384,000 clocks (8.000 ms) after the trigger
Frame start           When the frame's vertical sync is due, 4 lines before its first active line, also when that sync runs on from a free-running one. The output takes ENABLE and STATS_CONTROL at the beginning of the frame's first line
Free-running frame    Starts when no frame has started for 1,680,000 clocks (35.0 ms), and lasts ACTIVE_LINES + 4 lines (804)
====================  ==================================================================

FLOW_D carries one output entry per active clock, for x = 0..1279 in order. It is zero outside active clocks.

=======  ============  ===================================================
Bits     Field         Meaning
=======  ============  ===================================================
7:0      vx            x displacement in quarter pels, two's complement
14:8     vy            y displacement in quarter pels, two's complement
17:15    confidence    Confidence code of the specification, 0 = no vector
23:18    reserved      Zero
=======  ============  ===================================================

A displacement points from a pixel of frame t to its match in frame t-1, so content that moves right gives a negative vx.

An invalid line carries zero in every active clock. FLOW_FRAME_VALID is high during the active lines of a locked frame as long as every line of the frame so far has been valid, and low at all other times. It changes only at the start of a line. A frame is valid when FLOW_FRAME_VALID is still high at the end of its last active line. A frame ends at the end of its last line (clock 1399). An out reset before then cuts it, so the frame is not counted in FRAMES_VALID and publishes nothing, even if all of its active clocks went out valid. A free-running frame is invalid and may be cut short when a trigger arrives during it (see the specification's output frames).

The setup and hold that the SoC sees at FLOW_PCLK are derived in the flow output budget under I/O timing budgets.

SPI register bus
----------------

The SPI slave is mode 0 (SPI_SCLK idle low, data sampled on the rising edge, changed on the falling edge), most significant bit first, framed by SPI_CS_N low. The ctrl domain oversamples all three inputs at 50 MHz, so SPI_SCLK must not exceed 4 MHz. SPI_CS_N must fall at least 5 ns before the first rising edge of SPI_SCLK, stay low for at least 25 ns after the last rising edge, and be high for at least 200 ns between frames (SPI budget).

========  =============================================================================
Frame     Bits on SPI_MOSI (and SPI_MISO)
========  =============================================================================
Write     Command byte with bit 7 = 0 and the register address in bits 6:0, then 32 data bits
Read      Command byte with bit 7 = 1 and the address, 8 turnaround bits, then 32 data bits on SPI_MISO
========  =============================================================================

A write takes effect when its 32nd data bit has been received. A frame that ends early is discarded. A read returns the register content at the end of the command byte. SPI_MISO is driven low outside read data. Writes to read-only or unused addresses are ignored, and reads of unused addresses return zero.

HOST_IRQ_N is low while any bit of IRQ_STATUS that is enabled in IRQ_ENABLE is set.

Registers
---------

All registers are 32 bits. Unused bits read as zero.

=======  ====================  ======  ===========  ===========================================================
Address  Name                  Access  Reset        Content
=======  ====================  ======  ===========  ===========================================================
0x00     ID                    RO      0x464C4F57   Device identifier ("FLOW")
0x01     VERSION               RO      0x00010000   Major in 31:16, minor in 15:0
0x02     CONTROL               RW      0x00000003   Bit 0 ENABLE, bit 1 TEMPORAL
0x03     SOFT_RESET            WO      0            Bit 0 cam, bit 1 mem, bit 2 core, bit 3 out. Writing 1 pulses that reset
0x04     STATUS                RO                   See below
0x05     IRQ_STATUS            RW1C    0            Event bits, see below
0x06     IRQ_ENABLE            RW      0            Same bit positions as IRQ_STATUS
0x07     TEXTURE_THRESHOLD     RW      160          Bits 12:0
0x08     FRAMES_CAPTURED       RO      0            Triggers that reached the core
0x09     FRAMES_ABORTED        RO      0            Captures aborted
0x0A     FRAMES_VALID          RO      0            Valid output frames sent
0x0B     FRAMES_INVALID        RO      0            Invalid output frames sent, free-running frames included, also a free-running frame cut before its first active line
0x0C     LATE_LINES            RO      0            Lines of a searched frame sent invalid because their row was not complete, see below
0x0D     SEARCH_CYCLES_L2      RO      0            Core cycles of level 2 in the last search, see below
0x0E     SEARCH_CYCLES_L1      RO      0            Core cycles of level 1 in the last search
0x0F     SEARCH_CYCLES_L0      RO      0            Core cycles of level 0 in the last search
0x10     ABORT_CAUSE           RO      0            Causes of the last aborted capture, see below
0x11     TEXTURED_COUNT        RO      0            Textured level-0 vectors in the last valid frame
0x12     TRIGGERS_IGNORED      RO      0            Triggers that the output ignored (specification, output frames)
0x13     FLOW_WRITE_OVERRUNS   RO      0            Flow write overruns (see the specification)
0x14     SEARCHES_ABORTED      RO      0            Searches aborted, by any cause
0x15     CAMERA_LOSSES         RO      0            Times the camera was declared lost
0x16     FRAMES_DROPPED        RO      0            Complete captures that the pyramid write port dropped
0x17     TRIGGERS_LOST         RO      0            Triggers that mem could not offer because core or out was in reset
0x18     LAST_VALID_FRAME      RO      0x0000FFFF   Frame number of the last valid output frame in bits 15:0
0x20     STATS_CONTROL                              First of the motion statistics window 0x20 to 0x3F, see below
=======  ====================  ======  ===========  ===========================================================

The host programs four values: CONTROL.ENABLE, CONTROL.TEMPORAL, TEXTURE_THRESHOLD and STATS_CONTROL.CONFIDENCE_THRESHOLD. Every other figure of the specification is fixed in the image, and this includes the output delay D. The specification's frame schedule rests on D. Levels 2 and 1 and the level-0 prefill must finish within it, and at 30 frames per second a D above about 10 ms would let the next trigger cut the level-0 search, which runs at most 16 rows ahead of the output. D therefore stays at 8.000 ms.

STATUS

=====  ===============  ===============================================
Bits   Name             Meaning
=====  ===============  ===============================================
0      SDRAM_READY      SDRAM initialization done
1      CAMERA_PRESENT   The camera has returned and is not lost
2      CAM_LOCK         CAM_LOCK as registered on CAM_PCLK, synchronized. It keeps its last value while CAM_PCLK is stopped
3      SEARCH_BUSY      A search is running
4      OUTPUT_LOCKED    The frame being sent (or last sent) is locked
5      PLL_MEM_LOCK     PLL A locked
6      PLL_CORE_LOCK    PLL B locked
7      STATS_VALID      The statistics registers hold the snapshot of the last output frame that ended, see below
8      SETTINGS_RESET   ctrl was reset (RESET_N or a loss of lock of PLL B) and CONTROL has not been written since, so the host settings hold their reset values
31:16  FRAME_NUMBER     Number of the last trigger that reached the core
=====  ===============  ===============================================

After RESET_N, FRAME_NUMBER reads 0 until the first trigger, SETTINGS_RESET reads 1 until the host writes CONTROL, and every other bit follows its source.

IRQ_STATUS and IRQ_ENABLE

=====  ===================  ==================================================
Bit    Name                 Set when
=====  ===================  ==================================================
0      FRAME_VALID_SENT     A valid output frame has ended
1      FRAME_INVALID_SENT   An invalid output frame has ended, also a free-running frame cut before its first active line
2      CAMERA_LOST          The camera was declared lost
3      CAMERA_RETURNED      The camera returned
4      CAPTURE_ABORTED      A capture was aborted
5      SEARCH_ABORTED       A search was aborted
6      TRIGGER_IGNORED      The output ignored a trigger
7      STATISTICS_READY     A motion statistics snapshot was published
8      FLOW_WRITE_OVERRUN   A flow write overrun gave up the flow of a pass
9      FRAME_CAPTURED       A trigger reached the core (FRAMES_CAPTURED changed)
10     LINE_LATE            A line counted in LATE_LINES was sent
11     FRAME_DROPPED        The pyramid write port dropped a complete capture
12     TRIGGER_LOST         A trigger was lost to core or out
=====  ===================  ==================================================

Bits 13 to 31 are reserved and read zero.

ABORT_CAUSE holds one bit per cause, set for the last aborted capture: bit 0 CAM_LOCK low, bit 1 CAM_PASS low, bit 2 watchdog, bit 3 geometry, bit 4 write FIFO overflow, bit 5 mem reset or SDRAM not ready. A capture cut by a cam reset of another origin (a cam soft reset, or the camera restart after a ctrl reset) sets no bit of its own, so ABORT_CAUSE reads zero unless CAM_LOCK was low or the SDRAM was not ready.

The counters are 32 bits, wrap, and are cleared only by RESET_N. Each counter is kept in the domain where its event happens and copied to ctrl as a whole word after every change. SEARCHES_ABORTED is counted in the core domain. A search that a core reset cuts (a core soft reset, or a loss of lock of PLL B) is counted as the reset ends, because the core cannot count while in reset. LATE_LINES counts the lines of a searched frame sent invalid because their row was not complete, also rows that an aborted search never completed. A frame counts as searched here once its search has reached level 0, also after the next frame's level-0 search has taken the result buffer. Lines of a frame that was not searched, and of a frame sent with CONTROL.ENABLE 0 at its start, are not counted. SEARCH_CYCLES_L2, L1 and L0 are all cleared when a search starts, and each is written when its level ends or is aborted. FRAMES_DROPPED and TRIGGERS_LOST stay at zero unless mem misbehaves or core or out is reset just as a trigger leaves mem. LAST_VALID_FRAME reads 0xFFFF, a number that no frame takes, until the first valid frame has been sent.

A write takes effect in ctrl when its 32nd data bit has been received. The other units take configuration and report events with the delays below, in ctrl cycles of 20 ns.

===================  ===================================================  ======================================================
Register             Host write                                           Hardware update
===================  ===================================================  ======================================================
ID, VERSION          Ignored                                              None
CONTROL              The core's copy follows within 0.3 us of the last    None
                     bit, so a write that ends at least that long before
                     a trigger reaches the core is taken at it. The
                     output takes ENABLE at the next locked frame start
SOFT_RESET           The domain enters reset within 7 cycles of its own   None, reads zero
                     clock and stays in it for at least 16
STATUS               Ignored                                              Level bits follow their source within 3 cycles,
                                                                          FRAME_NUMBER with FRAMES_CAPTURED
IRQ_STATUS           Ones clear their bits, HOST_IRQ_N follows 3 cycles   A bit is set within 1 us of its event and
                     later                                                HOST_IRQ_N follows 3 cycles later
IRQ_ENABLE           HOST_IRQ_N follows 3 cycles later                    None
TEXTURE_THRESHOLD    As CONTROL for the core                              None
Counters             Ignored                                              The copy in ctrl follows within 1 us
ABORT_CAUSE          Ignored                                              At the abort, with FRAMES_ABORTED
TEXTURED_COUNT       Ignored                                              At the end of a valid frame, with FRAMES_VALID
LAST_VALID_FRAME     Ignored                                              At the end of a valid frame, with FRAMES_VALID
STATS_CONTROL        The output takes it at the next locked frame start   None
Statistics window    Ignored                                              At publication, see below
===================  ===================================================  ======================================================

Motion statistics registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Addresses 0x20 to 0x3F hold the motion statistics of the specification (Motion statistics). The read-only registers show the snapshot published last, which changes only when a valid output frame has ended.

=======  ==================  ======  ===========  ===========================================================
Address  Name                Access  Reset        Content
=======  ==================  ======  ===========  ===========================================================
0x20     STATS_CONTROL       RW      0x00000004   Bits 2:0 CONFIDENCE_THRESHOLD
0x21     STATS_TAG           RO      0            Frame number of the snapshot in 15:0, publication count in 31:16
0x22     STATS_COUNT         RO      0            Vectors counted, bits 19:0
0x23     STATS_SUM_X         RO      0            Sum of vx in quarter pels, 28 bits sign-extended to 32
0x24     STATS_SUM_Y         RO      0            Sum of vy in quarter pels, 27 bits sign-extended to 32
0x25+b   STATS_BIN_b         RO      0            Vectors in bin b of the specification, bits 19:0, for b = 0 to 24
0x3E     (reserved)                               Reads zero
0x3F     (reserved)                               Reads zero
=======  ==================  ======  ===========  ===========================================================

A snapshot is published in one ctrl cycle, less than 10 us after the FRAME_VALID_SENT event of its frame. In that cycle STATS_TAG and the read-only registers of the window change, and STATUS.STATS_VALID and IRQ_STATUS.STATISTICS_READY are set. The four-region version of the specification (Motion statistics) will publish less than 40 us after FRAME_VALID_SENT, because its pass sends 129 words (18.4 us) while it sums 48 words for each bin.

STATUS.STATS_VALID is cleared in the ctrl cycle that raises FRAME_VALID_SENT or FRAME_INVALID_SENT, so it reads 0 from the end of every output frame until that frame's snapshot is published. It is also cleared less than 1 us after an out reset ends, and by every ctrl reset.

The publication count has only its power-up value. RESET_N does not clear it, it rises by one with every snapshot, and after 65535 it continues at 1, so a published tag is never zero. After a ctrl reset (RESET_N, or PLL B losing lock) STATS_TAG and the read-only registers read zero until the next snapshot, and a tag of zero means that no snapshot is held.

A host reads a consistent snapshot as follows.

1. Read STATS_TAG. If it is zero, no snapshot is held, and the host waits for STATISTICS_READY.
2. Read the registers it needs, in any order.
3. Read STATS_TAG again. If it differs from the first read, a snapshot was published in between, and the host starts again at step 1.

Every snapshot changes the publication count, and a ctrl reset makes the tag read zero until the next snapshot, so two equal nonzero tag reads enclose reads of one snapshot only, also across RESET_N, unless 65,535 snapshots (36 minutes) pass between them. A full read of the 30 registers takes about 0.37 ms at 4 MHz against 33.3 ms between snapshots at the nominal rate, so a read started at STATISTICS_READY does not have to be repeated.

Outcomes where requests meet:

- STATS_CONTROL written while a frame runs. The output takes the threshold at each locked frame start, so a write affects the next frame and never part of one.
- A snapshot published during a single register read. The read returns the word of the old or of the new snapshot, never a mix.
- STATISTICS_READY cleared in the ctrl cycle of a new snapshot. The set wins, as for every IRQ bit.
- An out reset while a snapshot is on its way to ctrl. The snapshot is published if its last word crossed before the reset reached ctrl, otherwise nothing is published and the registers keep the snapshot before. In both cases STATS_VALID is 0 less than 1 us after the out reset ends.
- A ctrl reset while a snapshot is on its way to ctrl, wherever it starts and ends. Nothing is published. STATS_TAG and the window read zero and STATS_VALID is 0 until the next valid frame publishes its own snapshot.

Concurrent requests
-------------------

The outcome wherever two requests can meet on one register or resource:

- CONTROL and TEXTURE_THRESHOLD written while a frame runs. The core takes both at each trigger and the output takes ENABLE at each frame start, so a write affects the next frame and never part of one.
- CONTROL.ENABLE cleared. The search in progress completes and no new search starts. The output keeps locking to triggers and sends invalid frames.
- A counter read while it is updated. The read returns the copy before or after the update, never a mix. Two counters read in separate frames may come from different updates. FRAMES_ABORTED is the sum of two counts held in ctrl, so it is never mixed either.
- A host write to a read-only register in the cycle of a hardware update. The write is ignored and the update is kept.
- IRQ_STATUS cleared in the same ctrl cycle as a new event sets the bit. The set wins, so no event is lost.
- An event after the command byte of an IRQ_STATUS read. The read does not show it and the bit stays set, so a clear that writes back the bits read leaves it for the next read.
- Several events of one source before the host clears its bit. The bit is set once, and the counter of the source gives the number of events.
- A core soft reset during a search, also one whose search starts between the write and the reset. The search counts once in SEARCHES_ABORTED, as the reset ends.
- SOFT_RESET written while the same domain is still in a soft reset. The pulse restarts, so the reset lasts at least 16 cycles from the last write.
- A soft reset during a transfer. The reset domain's ports drop ready at once, the other side cancels the open descriptors, and the next transfer is accepted only after both sides are out of reset.
- A trigger during a free-running frame. The free-running frame is cut at the end of the line in progress when the locked frame's vertical sync is due.
- A trigger during a locked frame. The trigger is ignored and counted in TRIGGERS_IGNORED.
- A camera loss during the search of a complete frame. The search continues and its frame is sent, because its data was complete.

I/O timing budgets
------------------

nextpnr does not time the pins against the parts outside the device, so the four external interfaces are budgeted here by hand. The ECP5 cell and pad delays come from the Project Trellis ECP5 timing database for speed grade 8, which holds the delays that nextpnr times the design with, and we take the smallest and the largest of its three values for each. The external switching tables of the ECP5 and ECP5-5G Family Data Sheet were not available to us, so no figure here is taken from them. nextpnr gives the clock networks no delay, and every figure that depends on a clock network is assumed. So are the figures of the camera deserializer, the SoC and the SDRAM part until their data sheets are fixed.

The ECP5 figures that more than one budget uses:

===================================================  ==================  =======================================================
Figure                                               Value               Source
===================================================  ==================  =======================================================
ODDRX1F, clock to output                             0.739 to 0.743 ns   Trellis timing database, speed grade 8, IOLOGIC ODDRX1F
OFS1P3DX output register, clock to output            1.018 ns            Trellis timing database, speed grade 8, IOLOGIC OREG
IFS1P3DX input register, setup and hold              0.317 and 0.258 ns  Trellis timing database, speed grade 8, IOLOGIC IREG
IDDRX1F, setup and hold                              0.305 and 0.197 ns  Trellis timing database, speed grade 8, IOLOGIC IDDRX1F
LVCMOS33 output buffer, PADDO to PAD                 1.819 to 2.193 ns   Trellis timing database, speed grade 8, PIO LVCMOS33
LVCMOS33 input buffer, PAD to PADDI                  0.921 to 0.970 ns   Trellis timing database, speed grade 8, PIO LVCMOS33
LVCMOS18 output buffer, PADDO to PAD                 1.441 to 1.734 ns   Trellis timing database, speed grade 8, PIO LVCMOS18
LVCMOS18 input buffer, PAD to PADDI                  1.145 to 1.237 ns   Trellis timing database, speed grade 8, PIO LVCMOS18
Skew of two I/O cells on one clock, jitter included  0.30 ns             assumed, as in scripts/check_timing.py
===================================================  ==================  =======================================================

The pad delays of that database do not depend on the load. Every budgeted pin drives a single receiver over a point-to-point trace without stubs, and a pin with more load needs its figures raised here.

Camera input budget
~~~~~~~~~~~~~~~~~~~

Every camera input is captured by an IFS1P3DX in its I/O cell, clocked by CAM_PCLK through its pad (G2, a primary clock input) and the primary clock network, without a PLL. The data reaches its register through the input buffer alone, while the clock also crosses the clock network, so the window that the pins must hold lies mostly after the rising edge of CAM_PCLK.

==================================================  =============  ============================
Figure                                              Value          Source
==================================================  =============  ============================
Clock network, CAM_PCLK PADDI to the I/O registers  1.0 to 2.5 ns  assumed
Mismatch of a camera trace to CAM_PCLK              +-0.3 ns       board rule
Deserializer setup and hold at the FPGA pins        2 and 1 ns     assumed, camera deserializer
==================================================  =============  ============================

- Setup at the pins is 0.317 + 1.237 - (1.145 + 1.0) + 0.3 = -0.29 ns, so the pins need no setup.
- Hold at the pins is 0.258 + (1.237 + 2.5) - 1.145 + 0.3 = 3.15 ns.

The board and the deserializer must meet the following.

- CAM_D[7:0], CAM_DE, CAM_VSYNC and CAM_PASS stay stable at the FPGA pins until 3.15 ns after the rising edge of CAM_PCLK.
- Each camera trace is matched to CAM_PCLK within +-0.3 ns (about 45 mm) and drives its FPGA pin alone.

The 1 ns of hold assumed for the deserializer so far is less than the 3.15 ns needed, so the budget does not close with it. It closes when the deserializer changes its outputs on the falling edge of CAM_PCLK, as the testbench camera does, which gives half a period (10.4 ns) less its own output delay. Otherwise the camera inputs need the input delay of their I/O cells, which is not built. The deserializer's data sheet must settle this, and the clock network figure is the largest uncertainty of the budget.

Flow output budget
~~~~~~~~~~~~~~~~~~

The flow outputs (FLOW_D, FLOW_HSYNC, FLOW_VSYNC, FLOW_DE and FLOW_FRAME_VALID) are launched by OFS1P3DX output registers on the rising edge of out_clk, which is OSC_48M through its pad and the primary clock network. FLOW_PCLK is out_clk sent through an ODDRX1F with D0 = 0 and D1 = 1, so it falls at the rising edge of out_clk and rises at its falling edge. The clock network is common to both and cancels except for the skew.

=============================================  =================  ===================================
Figure                                         Value              Source
=============================================  =================  ===================================
out_clk period                                 20.833 ns          OSC_48M
OSC_48M high and low time                      45% to 55%         assumed, oscillator
Flow output at its pin after the out_clk edge  2.459 to 2.752 ns  OFS1P3DX and LVCMOS18 output buffer
FLOW_PCLK at its pin after the out_clk edge    2.180 to 2.477 ns  ODDRX1F and LVCMOS18 output buffer
Mismatch of a flow trace to FLOW_PCLK          +-1.0 ns           board rule
SoC setup and hold at its pins                 2.0 and 1.0 ns     assumed, SoC receiver
=============================================  =================  ===================================

- Setup at the SoC is the shortest high time of out_clk plus the shortest FLOW_PCLK path, less the longest data path, the skew and the mismatch, 9.375 + 2.180 - 2.752 - 0.30 - 1.0 = 7.50 ns. That is 5.50 ns more than the SoC needs.
- Hold at the SoC is the shortest low time plus the shortest data path, less the longest FLOW_PCLK path, the skew and the mismatch, 9.375 + 2.459 - 2.477 - 0.30 - 1.0 = 8.06 ns. That is 7.06 ns more than the SoC needs.

The board must match each flow trace to FLOW_PCLK within +-1.0 ns (about 150 mm), with the SoC as the single load of each. The top-level testbench fails any change of a flow output from 3.5 ns before to 2.5 ns after the rising edge of FLOW_PCLK, which is the SoC's setup and hold with 1.5 ns of skew.

SPI budget
~~~~~~~~~~

SPI_SCLK, SPI_CS_N and SPI_MOSI are sampled on ctrl_clk (50 MHz) by IFS1P3DX input registers, the first stages of their synchronizers, and SPI_MISO is driven by an OFS1P3DX output register on ctrl_clk. A falling edge of SPI_SCLK is taken at the first ctrl_clk edge after it reaches its input register, up to a full period later. Three more ctrl_clk edges pass before SPI_MISO changes, for the second synchronizer stage, the edge detector with the read shift register, and the output register (rtl/ctrl/spi_slave.sv, rtl/top/flow_top.sv).

================================================  =================  ===========================================
Figure                                            Value              Source
================================================  =================  ===========================================
SPI_SCLK from the pin to its input register       1.145 to 1.237 ns  LVCMOS18 input buffer
Wait for the first ctrl_clk edge, setup included  0 to 20.317 ns     one ctrl_clk period and the IFS1P3DX setup
Three further ctrl_clk edges                      60 ns              rtl/ctrl/spi_slave.sv
Output register and LVCMOS18 output buffer        2.459 to 2.752 ns  OFS1P3DX and LVCMOS18 output buffer
SPI_SCLK low and high time at 4 MHz               112.5 ns or more   assumed, SoC clock of 45% to 55% duty cycle
SPI_SCLK and SPI_MISO trace delay                 1.0 ns or less     board rule
SoC setup of SPI_MISO before its rising SPI_SCLK  10 ns              assumed, SoC receiver
================================================  =================  ===========================================

SPI_MISO changes 63.6 to 84.6 ns after a falling edge of SPI_SCLK at the FPGA pin, the skew included. The SoC samples it at the next rising edge, at least 112.5 ns after the falling edge at its own pin, so at 4 MHz the setup margin is 112.5 - 1.0 - 84.6 - 1.0 - 10 = 15.9 ns, and 28.4 ns with an even duty cycle. A sampled bit stays on SPI_MISO until 63.6 ns after the next falling edge, so hold is met by more than 170 ns. SPI_MOSI and SPI_CS_N are taken at the same ctrl_clk edge as the SPI_SCLK edge they go with, at most 21.6 ns after it at the pins, while the SoC changes SPI_MOSI only at the falling edge. The board must therefore only match the three input traces to SPI_SCLK within +-2 ns.

The slave drops a rising edge of SPI_SCLK that it sees with SPI_CS_N high. SPI_CS_N must therefore be low at the ctrl_clk edge that first takes SPI_SCLK high, and still low at the edge that takes the last rising edge. At the pins that needs SPI_CS_N low at least 5 ns before the first rising edge (twice the 2 ns trace match, the 0.1 ns spread of the input buffers and the 0.3 ns register setup) and at least 25 ns after the last one (one ctrl_clk period with setup, 20.3 ns, plus the same skew), and high for at least 200 ns between frames.

SDRAM interface budget
~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM output is launched by an I/O cell register on mem_clk (CLKOP of PLL A), and read data is captured by an IDDRX1F on mem_clk. SDRAM_CLK leaves through an ODDRX1F clocked by CLKOS of PLL A, which lags mem_clk by phi. Its pad path is the same as that of the other outputs, so commands and write data see phi alone at the part, while read data comes back after the output delay, two traces and the part's access time.

PLL A as built (rtl/top/flow_top.sv) runs its VCO at 533.33 MHz, a period of 1.875 ns. CLKOP has CPHASE 2 and FPHASE 0, and CLKOS has CPHASE 3 and FPHASE 6, so CLKOS lags by (3 - 2 + 6/8) x 1.875 = 3.281 ns, which is 157.5 degrees of the 7.5 ns period. One FPHASE step is an eighth of a VCO period, 0.234 ns or 11.25 degrees, and CPHASE counts from half an output period, as the Project Trellis PLL calculator (ecppll, secondary outputs) sets them and as the PLL model in tb/models reads them. The DMA document gave about 90 degrees for this phase, which was wrong and is corrected there. At 90 degrees (1.875 ns) the commands would miss their setup at the part.

================================================  ==================  =================================================
Figure                                            Value               Source
================================================  ==================  =================================================
mem_clk period                                    7.500 ns            PLL A
SDRAM_CLK phase phi                               3.281 ns            rtl/top/flow_top.sv
Clock to pad, ODDRX1F and LVCMOS33 buffer (tOUT)  2.558 to 2.936 ns   Trellis timing database, speed grade 8
Pad to IDDRX1F, LVCMOS33 input buffer             0.921 to 0.970 ns   Trellis timing database, speed grade 8
IDDRX1F setup and hold                            0.305 and 0.197 ns  Trellis timing database, speed grade 8
Uncertainty of SDRAM_CLK against mem_clk          0.30 ns             assumed, clock skew, PLL phase error and jitter
Output-to-output skew at the pads                 +-0.6 ns            assumed
SDRAM tIS and tIH (also tDS and tDH)              1.5 and 0.8 ns      SDRAM part data sheet, 133 MHz CL3 grade, assumed
SDRAM tAC (CL3) and tOH                           5.4 and 2.5 ns      SDRAM part data sheet, 133 MHz CL3 grade, assumed
Trace flight time of every SDRAM pin              0.1 to 0.85 ns      board rule, derived below
Mismatch of any SDRAM trace to SDRAM_CLK          +-0.25 ns           board rule
================================================  ==================  =================================================

Commands and write data are launched at 0 and sampled by the part at phi plus the mismatch. Setup needs phi - 0.6 - 0.25 >= 1.5 and hold needs 7.5 - phi - 0.6 - 0.25 >= 0.8, so 2.35 <= phi <= 5.85 ns.

A READ launched at 0 is sampled by the part at phi + tOUT + trace. With CAS latency 3 its word is driven from tAC after the part's second edge after that until tOH after its third, and it reaches the IDDRX1F after another trace and the input buffer. The IDDRX1F takes it at the fourth mem_clk edge after the launch, at 30 ns. Setup needs phi + 2.936 + 2 x trace + 15 + 5.4 + 0.970 + 0.305 + 0.30 <= 30, and hold needs phi + 2.558 + 2 x trace + 22.5 + 2.5 + 0.921 >= 30 + 0.197 + 0.30, so 2.018 <= phi + 2 x trace <= 5.089 ns.

With phi = 3.281 ns the read setup allows traces of up to 0.90 ns each way, and the read hold is met for any trace. The board rule of 0.85 ns leaves 0.11 ns of read setup at the slowest corner, 1.46 ns of read hold at the fastest, and 0.93 and 2.57 ns of write setup and hold. The capture edge is therefore the fourth mem_clk edge after the launch over the whole range of the board, which confirms READ_LATENCY = 10 of mem_top (DMA document, SDRAM controller). A phase of 135 degrees would centre the window at the longest traces, with 0.46 ns of write setup and 0.58 ns of read setup, and would need the corner runs repeated.

The board must meet the following.

- Every SDRAM trace, SDRAM_CLK included, has a flight time of 0.1 to 0.85 ns, about 15 to 125 mm of inner-layer trace at 6.7 ps/mm (assumed for the board stack).
- Every command, address, DQM and DQ trace is matched to SDRAM_CLK within +-0.25 ns (about 35 mm).
- Each pin drives the single SDRAM part, point to point without stubs.

The top-level testbench delays every SDRAM output and SDRAM_CLK by one pad delay and one trace, and read data by one trace, and it moves the IDDRX1F window to the pad with a setup of 0.970 + 0.305 + 0.30 = 1.575 ns and a hold of 0.197 + 0.30 - 0.921 = -0.424 ns. A read word is inverted outside that window, and the part's pins check tIS and tIH with the skew. By default the testbench runs a pad delay of 2.75 ns and traces of 0.5 ns. `make top-tb-io-corners` runs the nominal scenario at the corners of the budget and at two delays outside it (runs/io-corners-1.md).

==================  ==============  ==========  ===============  ==============  ========
Corner              Pad delay (ns)  Trace (ns)  Read setup (ns)  Read hold (ns)  Expected
==================  ==============  ==========  ===============  ==============  ========
pad_min_trace_min   2.558           0.10        1.986            1.463           pass
pad_min_trace_max   2.558           0.85        0.486            2.963           pass
pad_max_trace_min   2.936           0.10        1.608            1.841           pass
pad_max_trace_max   2.936           0.85        0.108            3.341           pass
outside_trace_long  2.936           1.00        -0.192           3.641           fail
outside_pad_fast    1.000           0.10        3.544            -0.095          fail
==================  ==============  ==========  ===============  ==============  ========

Drive strength
~~~~~~~~~~~~~~

nextpnr writes DRIVE into the bitstream configuration only for LVCMOS33 pins. For any other standard it drops DRIVE with the warning "Trellis limitation: DRIVE can only be set on 3V3 IO pins", which the routing log of the design shows and which a test design with DRIVE=4 on an LVCMOS18 output repeats. The Trellis database knows the DRIVE bits of a PIO only as they were found on LVCMOS33 outputs (Project Trellis, PIO I/O configuration fuzzer), so writing them by hand for a 1.8 V pin would set bits of unknown meaning. The 1.8 V outputs therefore have no DRIVE in the LPF.

scripts/check_drive.py reads back the DRIVE bits of every pin from a routed configuration against the Trellis tile database, and make pnr runs it on the committed seed. On seed 1 of the routed netlist the outputs get the following.

====================================================  ========  ==============================================
Outputs                                               Standard  Drive in the bitstream
====================================================  ========  ==============================================
SDRAM_CLK                                             LVCMOS33  12 mA
The other 56 SDRAM outputs and SDRAM_DQ               LVCMOS33  8 mA
FLOW_PCLK, the 28 flow outputs, SPI_MISO, HOST_IRQ_N  LVCMOS18  no DRIVE bits set, the default of the standard
====================================================  ========  ==============================================

The 31 LVCMOS18 outputs carry the bits of their OUTPUT_LVCMOS18 base type and nothing else, and their five DRIVE bits are all clear. The database took those base type bits from designs that gave no DRIVE, so the pins get the drive that the vendor tool gives LVCMOS18 by default. Its value in mA is not in the database, and we assume 8 mA. An unpacked copy of the seed 1 bitstream shows DRIVE 8 and 12 on the SDRAM pins and no DRIVE on the 1.8 V pins.
