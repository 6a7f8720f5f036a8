Motion statistics unit
======================

The statistics unit counts the level-0 entries of each output frame into the bins, count and sums of the specification (Motion statistics) and hands a snapshot of every valid frame to the host. It has two parts. ``motion_stats`` (rtl/out) runs in the out domain inside ``out_top`` and sees each entry one clock before it goes to FLOW_D. ``stats_registers`` (rtl/ctrl) runs in ctrl and keeps two copies of the snapshot for the SPI. The parts talk over one toggle handshake, out to ctrl, and one snapshot link for the threshold, ctrl to out, both in ``ctrl_top``.

Blocks
------

Entries flow through the out part as follows.

- The tap takes the entry (``read_entry``) and its data flag from the output stage of ``video_out``, the same point that feeds the textured count. ``video_out`` also gives the locked frame start, the valid and other frame ends and the number of the frame being sent.
- The classifier decides whether the entry is counted and finds its bin.
- The count and the two sums are plain accumulators in flip-flops.
- The bins are 20-bit words 0 to 24 of one block RAM (DP16KD, one read and one write port), updated by read-modify-write.
- The pass engine runs at every output frame end. After a valid frame it reads the bins and the accumulators out word by word into the handshake. In every case it then clears them.

On the ctrl side the receiver writes the words into the idle bank of a second block RAM, and at the last word it swaps the banks and updates STATS_TAG. STATS_CONTROL and STATS_TAG are flip-flops, and the other window registers come from the RAM.

Pipeline
--------

One entry arrives per out clock during the 1280 active clocks of a line, and the pipeline takes one entry per clock without a stall.

=====  ========  ==============================================================  ===========
Cycle  Stage     Work                                                            RAM
=====  ========  ==============================================================  ===========
0      Tap       Entry and data flag of the cycle before FLOW_D                  
1      Classify  Counted flag, abs(vx), abs(vy), sector and class compares, bin  
2      Read      Bin to the read address, count and sums accumulate              Read port
3      Update    Bin word + 1, or the forwarded word + 1, written back           Write port
=====  ========  ==============================================================  ===========

The RAM is read at the end of cycle 2 and written at the end of cycle 3, so an entry reads its bin at the same clock edge as the entry before it writes. We do not rely on what the block RAM returns when one port reads the word that the other port writes at the same edge. The update stage keeps the bin and the word it wrote last. When the entry in the update stage has the same bin and the cycle before wrote, it takes that word instead of the RAM output. Entries two apart need nothing, because the earlier write lands one edge before the later read. A run of equal bins, the usual case in smooth motion, therefore counts one per clock.

The classifier needs no multiplier. Zero motion and the classes test the high bits of abs(vx) and abs(vy), and each sector is one compare against the other component shifted by one.

The last entry of a frame is tapped 118 clocks before the end of the last line, so the pipeline is empty when the pass starts. The tap also takes entries only while no pass runs.

Frame end and pass
------------------

The out part keeps one histogram. It does not swap banks at the frame boundary, because the pass empties it in the blanking between frames, and the ctrl part keeps the two copies instead.

- After a valid frame the pass sends the frame number, the count, the two sums and the 25 bins, 29 words in all, and then clears the 32 RAM words and the accumulators in 32 clocks.
- After any other frame end, locked or free-running, the pass clears and then sends one "none" word.
- A pass still running when the next locked frame starts only clears. This needs ctrl held in reset, which stops the handshake.

A word takes one handshake round trip, at most three ctrl cycles and four out cycles (143 ns), and the pass reads the next RAM word while it waits, so a whole valid-frame pass takes at most 29 x 143 ns + 32 clocks, about 4.8 us.

Time to the next entry
~~~~~~~~~~~~~~~~~~~~~~

Every pass must end before the first entry of the next frame. The shortest gap follows a free-running frame that a trigger cuts in clock 0 of a line. That frame ends with the line, 1399 clocks later. The locked frame then starts with a line 0 of one clock, and its first active line starts three lines after that, 4,201 clocks after the frame end. The tap runs two clocks behind, so the first entry arrives 4,203 clocks after the frame end. After a locked frame the next locked frame can start at once, and the gap is the four lead lines (5,600 clocks).

===================================================  ===========  ==============
Pass                                                 Out clocks   Gap it needs
===================================================  ===========  ==============
Whole frame, valid: 29 words and the clear           about 235    5,600
Whole frame, any other end: clear and "none"         about 39     4,203
Cut by a locked frame start: clear                   32           4,201
Four regions, valid: sums, 129 words and the clear   about 1,750  5,600
Four regions, any other end: clear of 512 words      about 520    4,203
===================================================  ===========  ==============

Every pass fits the 4,203 clocks of the shortest gap.

Crossing and receiver
---------------------

The words cross in a ``cdc_handshake`` of 41 bits in ``ctrl_top``, with its source side on out_clk and out_rst.

=======  =====  ==================================================
Bits     Field  Meaning
=======  =====  ==================================================
31:0     data   Word of the snapshot, sums sign-extended to 32 bits
39:32    index  0 frame number, 1 count, 2 and 3 sums, 4 to 28 bins
40       none   The frame ended without a snapshot, data unused
=======  =====  ==================================================

The eight index bits leave room for the four-region block. The ctrl RAM (DP16KD, pseudo dual port) is addressed by bank and register. Word k (1 to 28) lands at the RAM word of register 0x21 + k in the idle bank, and the frame number of word 0 is held in a register until the swap.

The receiver keeps the index it expects next, which a ctrl reset sets to "wait for word 0".

- Word 0 opens a block, whatever came before.
- A word with the expected index is written, and the expected index moves on.
- Any other word, a "none" word or a gap drops the block and waits for word 0 again.
- Word 28 of an unbroken block swaps the banks, sets STATS_TAG, sets STATS_VALID and raises STATISTICS_READY, all in one ctrl cycle.

The check matters because the handshake drops the word in flight when ctrl is reset, while the out side sees it as taken and goes on with the next word. A ctrl reset inside a pass would otherwise leave words 0 to k-1 and k+1 to 28 in one bank, published with a count that differs from the sum of the bins.

STATS_VALID is cleared in the ctrl cycle that sees the FRAMES_VALID or FRAMES_INVALID copy change, and by a "none" word. The counter copy of a valid frame reaches ctrl within two round trips of its snapshot link, while word 28 follows word 0 by 28 round trips of the same length, so the clear always comes before the publication of the same frame.

The publication count has no reset, only its power-up value of 0, and skips 0 when it wraps. A flag cleared by the ctrl reset makes STATS_TAG and the RAM words read zero until the next publication. The flag is sampled together with the RAM word, so a read that meets the first publication returns a whole word of one bank.

SPI read path
~~~~~~~~~~~~~

The SPI slave takes the address at the end of the command byte and loads the read data two ctrl cycles later, one cycle later than before the statistics, because the RAM output is registered. The first data bit is still about 1.9 us away. The bank is taken together with the address, so a read never mixes two banks, and the bank and STATS_TAG change in the same cycle, which is what makes the tag rule of the interface document sound.

The threshold goes to out through a ``snapshot_link`` of 3 bits with reset value 4 on out_por_rst, like CONTROL.ENABLE, and ``motion_stats`` copies it at each locked frame start.

Resets
------

======  =============================  =========================================================================
Domain  Asserted by                    Effect on the statistics
======  =============================  =========================================================================
out     RESET_N, SOFT_RESET bit 3      Counting and any pass stop, and the handshake takes no word. On release the unit clears the 32 RAM words and the accumulators in 32 clocks and then sends "none", so STATS_VALID falls and ctrl drops a block in progress. A snapshot whose word 28 crossed before the reset reached ctrl is still published. The threshold copy keeps its value.
ctrl    RESET_N, PLL B not locked      STATS_CONTROL returns to 4, STATS_VALID to 0, the bank to 0, and STATS_TAG and the window read zero. The publication count keeps its value. The receiver waits for word 0, so the rest of a pass in progress is dropped, and the out side waits at the handshake while ctrl is in reset.
cam     RESET_N, SOFT_RESET bit 0      No direct effect. A frame that the reset spoils ends invalid and publishes nothing.
mem     RESET_N, SOFT_RESET bit 1      As cam
core    RESET_N, SOFT_RESET bit 2      As cam
======  =============================  =========================================================================

Four-region version
-------------------

The regions are not built. The whole-frame unit is laid out so that they add logic at the edges of it without changing its RAMs, pipeline or crossing (sizes in the specification, Motion statistics). Regions are given in level-0 pixels.

- Each region has REGION_X (first and last column) and REGION_Y (first and last row), inclusive, taken at the locked frame start. An 11-bit column counter runs over the tapped entries of a line, and the row comes from ``video_out``.
- A column flag per region is set when the column equals its first column and cleared after its last. The column edges are held in flip-flops.
- The row edges are written into words 25 to 31 of the out RAM, which no bin uses, by the clear of the pass. In the horizontal blanking of every line the read port of the read-modify-write is idle, so the row test steps through the edge words with one comparator against the RAM output and sets the four row flags for the next line. This replaces eight row edge registers and their compare multiplexer, about 40 LUT4.
- The four flags, ANDed, form the region mask, which becomes the high four bits of the RAM address. An entry still makes one read-modify-write, so overlapping regions cost nothing extra, and the forwarding compare simply covers nine address bits.
- The pass forms each bin of region r as the sum of the 8 mask words with bit r set, and the whole-frame bin as the sum of all 16, which also clears them. The RMW adder does these sums with an accumulator as its second operand. That is 48 reads per bin, about 1,200 clocks, overlapped with 129 words at about 7 clocks each (18.4 us), inside the 5,600 clocks after a valid frame. The interface document therefore allows 40 us from FRAME_VALID_SENT to the publication of the region version.
- STATS_CONTROL bits 10:8 (PAGE) then select which histogram 0x25 to 0x3D show (0 the whole frame, 1 to 4 the regions) and which region 0x3E and 0x3F hold. The count and the sums stay whole-frame. The bounds are kept in the ctrl RAM and sent to out one region at a time when written.

Size and timing
---------------

We ran synth/ooc/out_top.sh and synth/ooc/ctrl_top.sh on the commit before the unit and on the unit connected. Both place and route out of context with the clocks a third above their frequency (out 64 MHz, ctrl 67 MHz). The LUT4 figure is nextpnr's "Total LUT4s", in which a carry cell counts as two.

=========================  ===========  ===========  ==========  ==========
Figure                     out_top      out_top      ctrl_top    ctrl_top
                           before       after        before      after
=========================  ===========  ===========  ==========  ==========
out_clk Fmax (MHz)         106.78       103.49       299.13      323.62
core_clk Fmax (MHz)        201.21       196.54       291.29      260.96
ctrl_clk Fmax (MHz)                                  165.13      126.79
cam_clk Fmax (MHz)                                   344.83      327.65
mem_clk Fmax (MHz)                                   379.22      353.23
LUT4                       1,626        2,038        1,617       1,485
TRELLIS_COMB               1,778        2,234        1,659       1,539
Flip-flops                 970          1,191        1,163       1,289
DP16KD                     20           21           0           1
=========================  ===========  ===========  ==========  ==========

The out_clk critical path is still the row count logic of the result buffer (9.7 ns). The new ctrl_clk critical path runs from the window RAM output through the register read multiplexer into the SPI shift register (7.9 ns against 20 ns). ctrl_top lost 132 LUT4 although it gained the receiver, because yosys maps the register read multiplexer with fewer wide multiplexers once the window takes every address from 0x20 up. Standalone syntheses give motion_stats 415 LUT4, 221 flip-flops and one DP16KD, and stats_registers 100 LUT4, 60 flip-flops and one DP16KD, against 266 and 80 LUT4 in the plan. The out part is larger mainly in its carry chains (75 carry cells) and in the 32-bit word select of the pass.

The out-of-context run of out_top fixes only the 20 result buffer RAMs to one row (synth/ooc/out_top.py) and leaves the statistics RAM to the placer. The whole design packs with 195 of 208 block RAMs and 69,321 TRELLIS_COMB (82%), and it was not placed or routed with the unit (runs/stats-1.md).

Verification
------------

The model implements the rule (``motion_stats`` in model/src/statistics.cpp) and the sequencer publishes a snapshot for valid frames only. Seven unit tests in model/tests/test_statistics.cpp check hand-computed cases.

=====================================  =====================================================================
Test                                   Cases
=====================================  =====================================================================
stats_zero_frame                       A full frame of (0, 0), and every vector within half a pel
stats_range_edges                      Every combination of x = -32 and +31.75 px with y = -16 and +15.75 px, and full frames at the extremes for the largest sums
stats_class_boundaries                 Each side of the zero limit, of m = 7/8 and 31/32, and of the 2:1 sector limits in every quadrant
stats_excluded_entries                 Codes 0 to 7 at thresholds 0, 1, 2, 4 and 7, with their sums
stats_bins_add_to_count                200,000 random words at every threshold
stats_published_by_valid_frames_only   Unsearched, aborted and dropped frames publish nothing, valid ones publish their frame number
stats_text_format                      The stats_TTTT.txt lines read back as the snapshot
=====================================  =====================================================================

Each test was seen to fail on the model with one planted fault at a time (zero motion put in bin 24, a 27-bit x sum, a 2:1 limit taken as horizontal, a strict threshold compare, vectors with vx = 0 left out of the count, a snapshot published by an aborted search, sum_x written in place of sum_y) and to pass again once the fault was removed.

The top-level testbench reads the window after every output frame with the tag rule of the interface document and compares it with the model's stats_TTTT.txt of that frame in every short scenario. It also checks STATUS.STATS_VALID, STATISTICS_READY and the publication count after invalid frames, out resets and ctrl resets (scenarios stats and stats_ctrl, tb/top/README.md), and the control testbench sends a snapshot block through the handshake. Thirteen planted faults were each caught (runs/stats-tb-1.md). The unit has no testbench of its own, so runs of one bin, bins alternating every clock and an out reset inside the pass or in its first cycle after release are not driven.
