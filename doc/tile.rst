Search tile
===========

The search runs in four identical tiles in the core domain (90 MHz). Tile k owns the columns 320k .. 320k+319 at level 0, 160k .. 160k+159 at level 1 and 80k .. 80k+79 at level 2, at every row. A tile searches its stripe in raster order, one row group of R rows at a time, and finishes one pixel every 6 cycles. Everything the tile reads from SDRAM arrives before the row group that needs it starts, so the pipeline never stalls inside a row.

A tile contains a band slice, which stores the reference census and returns any 5x5 window of descriptors in one fetch, and a search pipeline, which holds the current luma and the seeds, runs the nine cost lanes, picks the winner and fits it.

Slot plan
---------

A pixel takes 6 fetch slots, one window each, in candidate group order: zero, temporal, coarse, upper, left, and the fit window. The fit window of pixel x is fetched in the sixth slot of the next pixel period of the same row, because the winner of x is known only after its left group's costs. The last pixel of a row has its fit slot in an extra period at the end of the row.

R rows are interleaved slot by slot, so a row's pixel period is 6R cycles long and each row uses every R-th period. Row y+1 of a group trails row y far enough that the winner of (x, y) is known before the upper fetch of (x, y+1). The loop from a winner to the next left fetch of the same row therefore has 6R cycles. R is a parameter (1 to 4). The value used is chosen from the measured loop latency and recorded with the timing run.

Tile ports
----------

All ports are synchronous to core_clk. Streams use valid and ready. A transfer happens in a cycle where both are high.

=====================  =====  ======  =============================================================
Port                   Dir    Width   Meaning
=====================  =====  ======  =============================================================
core_clk               in     1
core_rst               in     1       Synchronous, active high
level                  in     2       Pyramid level of the current pass, stable while busy
temporal_use           in     1       Temporal seeds in use for this frame
texture_threshold      in     13      TEXTURE_THRESHOLD, stable while busy
start                  in     1       Pulse. Starts a level pass of the whole stripe
busy                   out    1       High from start until the last output of the pass
ref_valid              in     1       Reference census broadcast, common to all tiles
ref_ready              out    1       Low while the ring slot of ref_row holds a row still needed
ref_row                in     10      Image row at this level
ref_word               in     9       Word index in the row, 3 descriptors per word
ref_data               in     72      Descriptor 3 ref_word + j in bits 24j+23 .. 24j
cur_valid              in     1       Current luma of this tile
cur_ready              out    1
cur_row                in     10      Image row at this level
cur_word               in     9       Word index in the row, 4 pixels per word
cur_data               in     32      Pixel 4 cur_word + j in bits 8j+7 .. 8j
tmp_valid              in     1       Temporal seeds of this stripe, rows in order, columns in order
tmp_ready              out    1
tmp_data               in     12      Stored 12-bit vector
crs_valid              in     1       Coarse seeds, level L+1 rows of this stripe, in order
crs_ready              out    1
crs_data               in     12      Stored 12-bit vector of level L+1
left_in_valid          in     1       Winner of the last pixel of a row of tile k-1
left_in_row            in     10
left_in_vec            in     11      v in bits 10:6, u in bits 5:0
left_out_valid         out    1       Winner of the last pixel of a row of this tile
left_out_row           out    10
left_out_vec           out    11
row_credit             in     10      Rows below this number may be started (result space)
res_valid              out    1       One pixel result, in the tile's completion order
res_row                out    10
res_col                out    9       Column within the stripe
res_entry              out    18      Output entry, bits 7:0 vx, 14:8 vy, 17:15 confidence
res_stored             out    12      Stored 12-bit vector
trace_valid            out    1       One fetch slot's costs, for the testbench only
trace_row              out    10
trace_col              out    9       Column within the stripe
trace_slot             out    3       Candidate group 0..4, or 5 for the fit window
trace_center           out    11      Window center displacement (clamped seed, or winner for slot 5)
trace_costs            out    72      Cost of candidate 9g+m in bits 8m+7 .. 8m, clamped as in the search
=====================  =====  ======  =============================================================

For the fit slot, trace_costs holds the costs of w + (du, dv) clamped to the bounds, in the same order, so c0, cl, cr, cu and cd are entries 4, 3, 5, 1 and 7 wherever the neighbor exists. The trace port is left open in the top level, so synthesis removes it.

The broadcast of reference rows carries whole rows, words 0 .. ceil(W/3)-1. Descriptor positions past W-1 in the last word are copies of column W-1. A tile keeps the words that hold columns 320k-34 .. 320k+353 at level 0 (its stripe plus 34 apron columns on each side, clipped to the image), and the same apron at levels 1 and 2. The current luma stream of tile k carries, for each row in order, the words that hold columns 320k-4 .. 320k+323 clipped to the image, scaled per level. Temporal seeds carry the stripe's own columns, row by row. Coarse seeds carry the level L+1 stripe (half the width), row by row, and each row serves two rows of level L.

Tile 0 takes (0, 0) as the left seed of column 0 and does not wait for left_in. Tile k > 0 may start the left fetch of the first pixel of row y only after left_in for row y has arrived.

A tile starts a row group only when the rows it needs are present: reference rows up to y + R - 1 + RY + 2, current rows up to y + R - 1 + 3, the temporal rows of the group and the coarse rows (y + R - 1) >> 1, and row_credit above y + R - 1. Rows outside the image are not waited for.

Band slice
----------

The band slice keeps the reference census of the stripe and its apron as a ring of rows. It is split into 5 row banks (row mod 5) by 3 column banks (word mod 3). Each bank is 512 x 72 bits, a pair of DP16KD block RAMs, so a slice has 30. At level 0 a row covers 130 words, 44 per column bank, and each bank holds 11 rows, so the ring holds 55 rows.

A fetch names a window center (row, column), which is always inside the image. Each bank is read once, and a 5:1 row rotator and a 9:1 column selector per descriptor position put the window in order. Window positions outside the image are clamped to the edge, so the window equals the model's descriptor lookup. The window appears a fixed number of cycles after the fetch.

=====================  =====  ======  =============================================================
Port                   Dir    Width   Meaning
=====================  =====  ======  =============================================================
fetch_valid            in     1
fetch_row              in     10      Window center row
fetch_col              in     11      Window center column, absolute at this level
window_valid           out    1       Fixed latency after fetch_valid
window                 out    600     Descriptor (row + i - 2, col + j - 2) in bits 24(5i+j)+23 .. 24(5i+j)
release_row            in     10      Rows below this are no longer needed
ring_top_row           out    11      Rows up to ring_top_row - 1 are present (written completely)
=====================  =====  ======  =============================================================
