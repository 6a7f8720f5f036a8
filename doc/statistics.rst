Motion statistics unit
======================

The statistics unit counts the level-0 entries of each output frame into the bins, count and sums of the specification (Motion statistics) and hands a snapshot of every valid frame to the host. It has two parts. ``motion_stats`` runs in the out domain next to ``video_out`` and sees each entry in the cycle it goes to FLOW_D. The statistics registers run in ctrl and keep two copies of the snapshot for the SPI. The parts talk over one toggle handshake, out to ctrl, and one snapshot link for the threshold, ctrl to out. The RTL is not written yet, and this note is the plan for it.

Blocks
------

Entries flow through the out part as follows.

- The tap takes the entry and its data flag from the output stage of ``video_out``, the same point that feeds the textured count. It also takes the locked frame start, the valid and invalid frame ends and the frame number of the frame being sent.
- The classifier decides whether the entry is counted and finds its bin.
- The count and the two sums are plain accumulators in flip-flops.
- The bins are 20-bit words of one block RAM (DP16KD as 512 x 36, one read and one write port), updated by read-modify-write.
- The pass engine runs at every output frame end. After a valid frame it reads the bins and the accumulators out word by word into the handshake, and in every case it clears them.

On the ctrl side the receiver writes the words into the idle bank of a second block RAM, and at the last word it swaps the banks and updates STATS_TAG. The register file reads STATS_CONTROL and STATS_TAG from flip-flops and the other window registers from the RAM.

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

The update path runs from the RAM output through the forwarding multiplexer and a 20-bit carry chain into the RAM write data. We expect about 10 ns of the 20.8 ns period, which is an estimate and has not been timed.

The last entry of a frame is tapped 118 clocks before the end of the last line (the tap runs two clocks behind the line timing), so the pipeline is empty when the pass starts.

Frame end and snapshot swap
---------------------------

The out part keeps one histogram. It does not swap banks at the frame boundary, because the pass empties it in the blanking between frames, and the ctrl part keeps the two copies instead.

- After a valid frame the pass sends the frame number, the count, the two sums and the 25 bins, 29 words in all. Each word clears its source as it leaves (the RAM word is written with zero in the clock after its read).
- At any other frame end, locked or free-running, the pass clears the 32 words of the histogram and the accumulators and sends one "none" word.
- The receiver writes words 1 to 28 into the idle bank. At word 28 it swaps the banks, sets STATS_TAG to the new publication count and the frame number of word 0, sets STATUS.STATS_VALID and raises STATISTICS_READY, all in one ctrl cycle. A "none" word clears STATS_VALID and drops a block in progress.

A word takes one handshake round trip, at most three ctrl cycles and four out cycles (143 ns), and the pass reads the next RAM word while it waits. The whole-frame pass therefore takes at most about 29 x 143 ns = 4.2 us, so STATISTICS_READY follows FRAME_VALID_SENT by less than the 10 us that the interface document allows. The next entry comes no sooner than the four lead lines of the next locked frame (5,600 clocks, 117 us), and after an out reset no sooner than D.

A pass that is still waiting at the crossing when the next locked frame starts, which needs ctrl to be held in reset, is cut there. It clears the remaining words without sending them, so ctrl never sees word 28 and nothing is published.

Crossing and SPI read path
--------------------------

The words cross in a ``cdc_handshake`` of 41 bits, placed in ``ctrl_top`` beside the counter links with its source side in the out domain.

=======  =====  ==================================================
Bits     Field  Meaning
=======  =====  ==================================================
31:0     data   Word of the snapshot, sums sign-extended to 32 bits
39:32    index  0 frame number, 1 count, 2 and 3 sums, 4 to 28 bins
40       none   The frame ended without a snapshot, data unused
=======  =====  ==================================================

The eight index bits leave room for the four-region block. The ctrl RAM (DP16KD as 512 x 36, pseudo dual port) is addressed by bank, page and register. Word k (1 to 28) lands at the RAM word of register 0x21 + k in page 0, and pages 1 to 4 are kept for the regions. The frame number is held in a register until the swap.

The SPI slave takes the address at the end of the command byte and loads the read data in the next ctrl cycle. The RAM output is registered and comes one cycle after its address, so the slave must load one cycle later than today, for every address. The first data bit is still about 1.9 us away. The bank is taken together with the address, so a read never mixes two banks, and the bank and STATS_TAG change in the same cycle, which is what makes the tag rule of the interface document sound. Before the first publication after RESET_N the snapshot registers read zero, because the RAM content is not reset.

The threshold goes to out through a ``snapshot_link`` of 3 bits with reset value 4 on out_por_rst, like CONTROL.ENABLE, and ``video_out``'s locked frame start copies it into the classifier.

Resets
------

======  =============================  =========================================================================
Domain  Asserted by                    Effect on the statistics
======  =============================  =========================================================================
out     RESET_N, SOFT_RESET bit 3      Counting and any pass stop, and the handshake takes no word. On release the unit clears the 32 histogram words and the accumulators in 32 cycles and then sends "none", so STATS_VALID falls and ctrl drops a block in progress. The threshold copy keeps its value, because only out_por_rst resets it.
ctrl    RESET_N, PLL B not locked      STATS_CONTROL returns to 4, STATS_TAG and the publication count to 0, STATS_VALID to 0, the bank to 0, and the window reads zero. The out side waits at the handshake, and its pass is cut at the next locked frame start.
cam     RESET_N, SOFT_RESET bit 0      No direct effect. A frame that the reset spoils ends invalid and publishes nothing.
mem     RESET_N, SOFT_RESET bit 1      As cam
core    RESET_N, SOFT_RESET bit 2      As cam
======  =============================  =========================================================================

Four-region version
-------------------

The regions are not built. The whole-frame unit is laid out so that they add logic at the edges of it without changing its RAMs, pipeline or crossing (sizes in the specification, Motion statistics).

- Each region has REGION_X (first and last column) and REGION_Y (first and last row), inclusive, taken at the locked frame start. An 11-bit column counter runs over the tapped entries of a line, and the row comes from ``video_out``.
- A column flag per region is set when the column equals its first column and cleared after its last. The row flags are found once per line in the horizontal blanking, with one comparator stepped over the eight row edges.
- The four flags, ANDed, form the region mask, which becomes the high four bits of the RAM address. An entry still makes one read-modify-write, so overlapping regions cost nothing extra, and the forwarding compare simply covers nine address bits.
- The pass forms each bin of region r as the sum of the 8 mask words with bit r set, and the whole-frame bin as the sum of all 16, which also clears them. The RMW adder does these sums with an accumulator as its second operand. That is 48 reads per bin, about 1,200 clocks, overlapped with 129 words at about 7 clocks each, well inside the 5,600 clocks before the next entry.
- STATS_CONTROL bits 10:8 (PAGE) then select which histogram 0x25 to 0x3D show (0 the whole frame, 1 to 4 the regions) and which region 0x3E and 0x3F hold. The count and the sums stay whole-frame. The bounds are kept in the ctrl RAM and sent to out one region at a time when written.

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

Nothing else has been run. There is no RTL, so the pipeline, the hazard, the pass, the crossing and the resets above are untested, and every size is an estimate. The unit testbench of ``motion_stats`` should drive runs of one bin, bins alternating every clock, a counted entry between two uncounted ones, frames that end invalid, and out resets during a frame, during the pass and in its first cycle after release. The top-level testbench should read the window after each STATISTICS_READY, compare it with the model's stats_TTTT.txt of that frame, and check STATS_VALID after invalid frames and resets.
