Flow co-processor specification
===============================

The co-processor receives 1280x800 luma at 30 Hz from the camera deserializer and sends a dense motion field of the same size to the SoC, one vector per pixel, a fixed delay after each camera frame ends. Each frame is reduced to a three-level pyramid and stored in SDRAM. When a frame is complete it is matched against the pyramid of the frame before, level 2 first and level 0 last. Level-0 vectors go from the search engine to the video output without passing through SDRAM. The vectors of every level are also stored in SDRAM, because the next level uses them as coarse seeds and the next frame as temporal seeds.

The C++ reference model in ``model/`` implements every rule in this document and owns the arithmetic. The RTL must produce the same stored vectors and the same output words as the model, vector for vector.

Pyramid and census
------------------

The pyramid has three levels.

========  ===========  ============  ===========================
Level     Size         Pixels        Search range (x by y)
========  ===========  ============  ===========================
0         1280 x 800   1,024,000     -32..31 by -16..15
1         640 x 400    256,000       -16..15 by -8..7
2         320 x 200    64,000        -8..7 by -4..3
Total                  1,344,000
========  ===========  ============  ===========================

Level 0 is the camera luma, CAM_D[7:0], taken as an unsigned 8-bit value. A level-(L+1) pixel is the rounded mean of a 2x2 block of level L::

    P[L+1](x, y) = (P[L](2x, 2y) + P[L](2x+1, 2y) + P[L](2x, 2y+1) + P[L](2x+1, 2y+1) + 2) >> 2

Wherever a rule reads a pixel or a descriptor at a position outside the image, the position is clamped to the nearest edge, one coordinate at a time (x to 0..W-1 and y to 0..H-1). This applies to the census of both images, to the cost blocks of both images and to the texture measure.

The census descriptor of a pixel has 24 bits, one for each pixel of its 5x5 neighborhood other than the center. The neighbors are numbered k = 0..23 in raster order (dy = -2..2 outer, dx = -2..2 inner, center skipped), so bit 0 is (-2,-2), bit 11 is (-1,0), bit 12 is (+1,0) and bit 23 is (+2,+2). Bit k is 1 when the neighbor is strictly darker than the center.

Cost
----

A candidate is an integer displacement d = (u, v) from the current pixel p = (x, y) into the reference image, which is the pyramid of the previous frame at the same level. Its cost is the Hamming distance between the 3x3 blocks of descriptors around p in the current image and around p + d in the reference image::

    cost(p, d) = sum over i, j in -1..1 of popcount(Dcur(x+i, y+j) xor Dref(x+u+i, y+v+j))

A block holds 216 bits, so a cost lies in 0..216.

Candidate bounds
----------------

Each pixel has its own bounds, which are the search range of its level intersected with the image, so that p + d always lies inside the reference image::

    umin = max(-RX, -x)       umax = min(RX-1, W-1-x)
    vmin = max(-RY, -y)       vmax = min(RY-1, H-1-y)

where RX and RY are 32 and 16 at level 0, halved per level. To clamp a displacement means to clamp u to umin..umax and v to vmin..vmax.

Seeds and candidates
--------------------

The search of a pixel starts from five seeds, in this order.

=====  ==========  ====================================================  =============================
Group  Seed        Value                                                 Substitute
=====  ==========  ====================================================  =============================
0      Zero        (0, 0)
1      Temporal    Stored vector of the previous frame, same level and   (0, 0) when temporal seeds
                   position                                              are dropped for the frame
2      Coarse      2 x stored vector of the current frame at level       (0, 0) at level 2
                   L+1, position (x >> 1, y >> 1)
3      Upper       Integer winner of (x, y-1)                            (0, 0) on row 0
4      Left        Integer winner of (x-1, y)                            (0, 0) in column 0
=====  ==========  ====================================================  =============================

Each seed is first clamped. Its group is then the 3x3 set of displacements around it, each clamped again. Candidate n = 9g + 3(dv+1) + (du+1) is seed g plus the offset (du, dv), for du and dv in -1..1, so there are 45 candidates. Clamping can make candidates equal, and they are still evaluated separately.

The winner is the candidate of lowest cost. Among equal costs the lowest candidate number wins. The integer winner w = (u, v) is what the upper and left seeds of later pixels use and what is stored in SDRAM.

Note that the left seed of a pixel is the winner of the pixel before it in raster order at the same level, including across stripe boundaries. The RTL keeps this raster dependence exactly.

Subpixel fit
------------

The fit uses the costs at the four neighbors of the winner, which are evaluated like candidates::

    c0 = cost(w)
    cl = cost(w + (-1, 0))    cr = cost(w + (1, 0))
    cu = cost(w + (0, -1))    cd = cost(w + (0, 1))

The horizontal quarter-pel offset qx is found as follows, and qy likewise from cu, c0 and cd.

- When u - 1 < umin or u + 1 > umax, the neighbor does not exist, so qx = 0. This is the range-edge rule.
- Otherwise num = cl - cr and den = cl + cr - 2 c0. When den <= 0 the fit has failed and qx = 0.
- Otherwise, with a = 4 ``|num|``, the magnitude of qx is 0 when a < den, 1 when a < 3 den and 2 otherwise, and its sign is the sign of num.

This is the parabola vertex num / (2 den), rounded to quarter pels with halves away from zero and limited to two quarter pels. It needs no divider. The output vector is (4u + qx, 4v + qy) in quarter pels, which lies in -128..127 by -64..63 at level 0.

The output entry of a pixel has 18 bits: vx = 4u + qx in bits 7:0 and vy = 4v + qy in bits 14:8, both two's complement, and the confidence code in bits 17:15. FLOW_D carries the entry in bits 17:0 and zero in bits 23:18.

Texture and confidence
----------------------

The texture of a pixel is measured on the current luma of its level, over the 5x5 window centered on it (with clamped positions)::

    Gx = sum over dy in -2..2, dx in -2..1 of |P(x+dx+1, y+dy) - P(x+dx, y+dy)|
    Gy = sum over dx in -2..2, dy in -2..1 of |P(x+dx, y+dy+1) - P(x+dx, y+dy)|
    texture = min(Gx, Gy)

The pixel is textured when texture >= TEXTURE_THRESHOLD (register, 13 bits, reset value 160). The minimum of the two sums rejects single straight edges as well as flat areas.

The 3-bit confidence code grades a textured vector by the sharpness of its cost minimum relative to its cost. The curvature s is the smaller of the two second differences of the fit::

    s = min(cl + cr - 2 c0, cu + cd - 2 c0)

where a neighbor outside the bounds takes the cost c0, so an axis at a bound gives its one-sided difference. Unlike the fit, the confidence uses an axis at a bound.

====  ==========================================================================
Code  Meaning
====  ==========================================================================
0     No vector. The line or the frame is invalid. Only the output sends it.
1     Not textured.
2     4 s <= c0, which includes every failed fit (s <= 0)
3     c0 < 4 s <= 2 c0
4     2 c0 < 4 s <= 4 c0
5     4 c0 < 4 s <= 8 c0
6     8 c0 < 4 s <= 12 c0
7     4 s > 12 c0
====  ==========================================================================

A winner with c0 = 0 gets code 7 when s > 0 and code 2 otherwise. A minimum that is sharp for its cost marks a reliable match, and on the test scenes s / c0 ranks misses below hits more often than c0 or s alone. A winner on the search range limit is graded like any other, because it is right whenever the motion reaches the limit. The share of vectors within 1 px must not fall from one code to the next higher one on any test scene.

Textured level-0 vectors are those whose pixel is textured. The accuracy figure of the model counts those.

Stored vectors
--------------

Every level's integer winners are stored in SDRAM as 12-bit vectors.

=======  =====  =======================================
Bits     Field  Meaning
=======  =====  =======================================
5:0      u      Integer x displacement, two's complement
10:6     v      Integer y displacement, two's complement
11       t      Pixel is textured
=======  =====  =======================================

Eight vectors of a row (x = 8m .. 8m+7) are packed into three 32-bit words. Vector k occupies bits 12k+11 .. 12k of a 96-bit group, whose bits 31:0 are the first word. Every level's width is a multiple of eight.

Frame schedule
--------------

The camera sends 1600 x 1000 samples per frame at 48 MHz, a 33.333 us line and a 33.333 ms frame, of which 1280 x 800 are active. The frame's trigger is the moment the last pyramid word of a complete frame has been written to SDRAM. Let T be the end of the last active input line. While no search runs as the capture ends, the trigger comes at most 10 us after T. While the search of the frame before still runs then (trigger periods below about 30.9 ms, where frames are lost anyway), each pyramid burst can wait behind four search bursts: the one running, the one in the controller's waiting slot, the one in the arbiter's output register and the one already chosen. At most one of them is a 320-word reference row, because the reference port's 512-word FIFO has room for only one, and the others are at most 120 words, so with the bus turnarounds and one refresh a pyramid burst waits at most 748 mem cycles (5.6 us). Capture aborts a frame whose entries do not fit the 512-entry pyramid FIFO, so at most 7 bursts of a complete frame are left when its last line ends, and the trigger comes less than 10 us + 7 x 5.6 us = 50 us after T.

The search of frame t starts at its trigger, when the frame is eligible (see camera loss), and runs levels 2, 1 and 0 one after the other. Inside a row a tile finishes one search every 6 core cycles, 60.0 M searches/s for the four tiles at 90 MHz, but the time of a level is set by its rows (search tiles note).

- A tile searches its stripe of S pixels in groups of R = 2 rows. A row holds its context for S + 9 pixel periods, 8 of warm-up before its first pixel and one for the fit of its last, and the two rows share the tile, so a group takes G = 6R(S + 9) core cycles.
- Tile k starts a group only when tile k-1 has sent the left seeds of both its rows, which is one group and 36 cycles after tile k-1 started it. The last tile therefore ends 3G + 108 cycles after the first.
- The first group of a level waits for the band prefill. The reference census sends one descriptor per cycle (W + 4 cycles a row), and the group needs the reference rows down to R - 1 + RY + 2 (7 at level 2, 11 at level 1, 19 at level 0). The prefill column includes the 2 cycles that the sequencer takes to start a level.
- After the last group, the pipeline drains (41 cycles) and the last flow segments are written before the level ends.

=====  ====  ===  =====  ========================  =======  ==========================  =======
Level  Rows  S    G      Groups, (rows/R + 3) G    Prefill  Handoffs, drain, write-out  Cycles
=====  ====  ===  =====  ========================  =======  ==========================  =======
2      200   80   1,068  110,004                   2,568    108 + 41 + 96               112,817
1      400   160  2,028  411,684                   7,620    108 + 41 + 194              419,647
=====  ====  ===  =====  ========================  =======  ==========================  =======

The terms were measured in the core testbench on a frame with temporal seeds, with a memory that never stalls a stream (runs/schedule-1.md), and they add up to the level's count exactly. The write-out moves by some tens of cycles from frame to frame. No group waited for data in any run on the SDRAM, so the SDRAM lengthens a level only at its two ends, where the prefill reads the first rows and the last flow segments are written.

While levels 2 and 1 run, the SDRAM also serves refresh (one AUTO REFRESH every 1000 mem cycles) and the capture of the next frame, whose pyramid writes the arbiter grants ahead of the search. The output reads nothing from SDRAM, and the level-0 prefill starts only when level 1 has ended. With the nominal camera the next frame's first active line comes 200 lines (6.67 ms) after the last one, when levels 2 and 1 are over. The camera interface admits any blanking down to one sample between lines, so the worst load is a camera that sends the next frame's rows at 1281 samples a line right after the trigger, 1,680 pyramid words every 4 lines of 26.7 us (63 MB/s). The top-level testbench measures both cases at full size, the second with the rows starting 0.15 ms after the trigger.

====================================================  =======  =======  ==============  ========
Load in levels 2 and 1 (frame with temporal seeds)    Level 2  Level 1  Levels 2 and 1  Time
====================================================  =======  =======  ==============  ========
Search alone, memory without stalls (core testbench)  112,817  419,647  532,464         5.916 ms
SDRAM with refresh, nominal camera                    112,920  419,849  532,769         5.920 ms
SDRAM with refresh and capture at 1281-sample lines   112,931  419,851  532,782         5.920 ms
====================================================  =======  =======  ==============  ========

At the worst load levels 2 and 1 therefore take 5.92 ms (532,782 cycles), 0.06% above the search alone. The capture moves 361 and 389 MB/s through the SDRAM in levels 2 and 1, against 307 and 326 MB/s with the nominal camera.

Level 0 starts when level 1 ends, 5.93 ms after the last input line. Its prefill censuses 20 reference rows at 1,284 cycles each (0.29 ms), and the tiles' first groups follow each other 3,984 cycles apart (0.18 ms for the four), so rows 0 and 1 of every tile are complete 6.39 ms after the last input line.

The output sends frame t's first active line D = 8.000 ms (384,000 out clocks) after it sees the trigger. An output line lasts 1400 out clocks (29.167 us), 1280 of them active, so 800 lines take 23.333 ms. The last flow line of frame t leaves by T + 31.34 ms, 18.66 ms within the specification's limit of 50 ms, and by T + 31.38 ms when the search of the frame before still runs as the capture ends. Rows 0 and 1 are ready 1.62 ms before their output lines at the worst load, which is the margin left inside D.

Level 0 is searched at 58.4 M/s (two rows of 320 pixels per tile every 3,948 cycles) and consumed at 1280 pixels per 29.167 us (43.9 M/s), so the search runs ahead of the output and is held back by the result row buffers. A result row buffer holds 16 rows per tile, which covers up to four interleaved rows per tile (see the search tiles).

Simulation runs short frames by setting the level-0 height (ACTIVE_LINES, 800 in the product) to a smaller multiple of 20, so that the last row of every level falls in the last row bank of the band slice. The width is always 1280, because the tile stripes are fixed.

The search of frame t ends, complete or aborted, no later than the trigger of frame t+1 (T + 33.33 ms at the nominal rate). The output of frame t ends at T + 31.34 ms, so a normal search is never cut. Because the capture of a frame writes the pyramid buffer of the complete frame two before it, this deadline also keeps the capture of frame t+2 off the buffer of frame t.

Output frames
-------------

The output runs on its own 48 MHz from OSC_48M and follows the camera cadence through the triggers.

- A locked frame starts its first active line D after a trigger. The frame starts when its vertical sync is due, 4 lines before that, also when that sync runs on from a free-running one, and the 1,680,000 clocks below count from that moment. The output takes ENABLE and STATS_CONTROL at the beginning of the frame's first line, which is that moment, or the end of the free-running line in progress when a free-running frame is cut.
- A level-0 result line that is not complete when its output line starts is sent with every word zero, and FLOW_FRAME_VALID falls for the rest of the frame. Rows of any other frame number are discarded.
- When no frame has started for 1,680,000 out clocks (1.05 nominal periods), the output starts a free-running frame of ACTIVE_LINES + 4 lines (804), with every word zero and FLOW_FRAME_VALID low. Free-running frames repeat at that period.
- A trigger may arrive while a free-running frame is active. The locked frame still starts its first active line exactly D after the trigger. The free-running frame ends with the line in progress when the locked frame's vertical sync is due, and that vertical sync is then shorter than two lines. When the free-running frame is in its own vertical sync then, FLOW_VSYNC stays high from the free-running frame's vertical sync until the locked frame's ends, 2 lines before its first active line. Every line of a free-running frame is invalid, so only an invalid frame is shortened, and lock is taken from the first trigger after the camera returns.
- Otherwise the blank line in progress when the locked frame's vertical sync is due ends there, so it can be shorter than 1400 clocks. It carries FLOW_HSYNC only if clocks 1300 to 1339 fit before its end.
- A trigger whose locked frame would start before the previous locked frame has ended, or that arrives while another locked frame is pending, is ignored and counted in the statistics, and that frame's flow is not sent. This needs triggers less than 23.45 ms apart, against the nominal 33.33 ms.
- Because the search of frame t ends at the trigger of frame t+1 and runs at most 16 rows ahead of the output, frames are lost at trigger periods below about 30.9 ms.

Camera loss and frame validity
------------------------------

Capture aborts a frame in progress on any of the following, and the aborted frame produces no trigger.

- CAM_LOCK low, or CAM_PASS low during an active line.
- A stopped camera clock. The ctrl watchdog declares the camera lost when the heartbeat (CAM_PCLK divided by 256, reset by RESET_N only) has not toggled for 64 us.
- Wrong geometry. Every line with CAM_DE high must have exactly 1280 samples, and 800 such lines must come before the next CAM_VSYNC. The frame completes at the end of its 800th line, and further lines before the next CAM_VSYNC are ignored.
- An overflow of the pyramid write FIFO.
- A mem reset during the frame, or SDRAM initialization not done when the frame starts. Capture is armed only after the SDRAM reports initialization done.

The camera is lost while CAM_LOCK is low or the watchdog fires. It has returned when CAM_LOCK has been high for 10 us (500 ctrl cycles) without a break, while the heartbeat has toggled within every 64 us, and the heartbeat has toggled at least once since the camera was lost. The cam domain is held in reset while the camera is lost, and released when it returns.

The return settles within 20 us of the later of two pin events, the rising edge of CAM_LOCK and the first CAM_PCLK edge after a stop. The heartbeat toggles every 128 samples (2.67 us), the synchronizers and the 10 us window add 10.1 us, and the cam reset release and capture arming take 6 cycles of CAM_PCLK, so the return takes at most 12.9 us. The deserializer must therefore keep CAM_LOCK high and CAM_PCLK running for at least 20 us (the settling time) before the CAM_VSYNC rising edge of the first frame to be captured. A frame whose CAM_VSYNC comes sooner after the return may be captured or not.

The short window does not weaken the protection against an unsteady link. CAM_LOCK low aborts the frame in capture at once in the cam domain, a clock that stops inside a frame aborts it when the watchdog fires, and an aborted frame takes no number and clears reference valid, so it is never used as a reference. A lock that chatters with high times below 10 us never returns the camera, and one with high times above 12.9 us returns it for each high time, where every frame cut by the next low is aborted. A high time in between may return it or not, because the window starts only at the first heartbeat toggle after the loss.

Capture and the watchdog both take CAM_LOCK from its I/O register on CAM_PCLK. A change of CAM_LOCK while the clock is stopped is therefore seen only at the first edge after the stop. A fall that comes after the last edge before a stop is declared by the watchdog, 64 us after the last heartbeat toggle, and a lock that falls and rises again within a stop shorter than that is not seen at all, so the frame it cuts is aborted only by the geometry check. For the same reason a return can be declared while CAM_PCLK has been stopped for less than 64 us, when CAM_LOCK rises before the stop. One more loss then follows when the watchdog fires, with no frame captured in between.

Capture's copies of SDRAM ready and mem reset are cleared only by RESET_N, so they show the state of the SDRAM through a cam reset, and a capture cut by a cam reset sets ABORT_CAUSE bit 5 only when the SDRAM was not ready. After a cam reset, capture holds a CAM_VSYNC edge for up to three CAM_PCLK cycles and starts the frame then. The first active line is many cycles later, so no sample is lost.

A frame whose capture has ended but whose trigger has not yet reached the core is still complete. When the camera is lost and returns in that time, which ends at most 10 us after the last active line, or 50 us while the search of the frame before still runs (frame schedule), the trigger sets reference valid after the return, and the first complete frame after the return is searched against that frame and can be valid.

Complete frames are numbered by a 16-bit counter in the cam domain, which only RESET_N clears, so the first complete frame is number 0. The counter runs from 0 to 65531 and then wraps to 0. Its period is a multiple of 6, so n mod 3 and n mod 2 stay in sequence across the wrap. Every trigger carries its frame number n. Frame n is written to pyramid buffer n mod 3 and its vectors to flow buffer n mod 2. An aborted frame takes no number, so the next attempt writes the same buffer. Receivers take each number as it comes and never expect a particular next number, so a reset of any one domain cannot make them reject events.

The core keeps two marks.

- Reference valid is set at each trigger and cleared by an aborted capture, by a cam reset, by the camera being lost, by a mem reset and by a core reset.
- Flow complete is set when a search has written all three levels of its flow buffer. It is read and then cleared at each trigger, and a mem reset or a core reset also clears it.

At the trigger of frame n the search runs only when reference valid was set before the trigger, so frame n is matched against frame n-1. Temporal seeds are used only when flow complete was set at the trigger and CONTROL.TEMPORAL is 1, otherwise the temporal seed of every pixel of the frame is (0, 0). A frame that was triggered but not searched therefore leaves flow complete clear for the next one. An output frame is valid only when its frame was searched, the search was not aborted and every line was ready at its slot.

After the camera returns, the first complete frame therefore only builds a pyramid and its output frame is invalid. The second is matched against it with the temporal seeds dropped, and its flow is valid. Counted from the pins, the second complete frame whose CAM_VSYNC comes at least the settling time after CAM_LOCK is high with CAM_PCLK running carries valid flow. No host action is needed.

The same rules make a mem reset at any time cost at most two output frames. SDRAM refresh stops during a mem reset, so every buffer is treated as lost.

Flow write overrun
------------------

The flow writer holds two row segments for each tile and interleaved row. When the flow write port takes no data for about two tile rows, the first group of eight vectors of a new row would be written over a segment that the port has not yet taken. The writer detects this before the write, and the pass then sends no further segment. The segment in progress is still sent, so that the port closes its descriptor. Such an overrun is counted in FLOW_WRITE_OVERRUNS and raises IRQ_STATUS.FLOW_WRITE_OVERRUN, at most once per pass.

- The frame's flow buffer is incomplete. Flow complete is not set for the search, so the next frame drops its temporal seeds.
- In level 2 or 1 the search is aborted as by a trigger, because the next level would read the damaged vectors as its coarse seeds. Its output frame is then invalid.
- In level 0 the search goes on to its end and its output is not affected, because level-0 results reach the output without passing through SDRAM.

Motion statistics
-----------------

Every valid output frame publishes a snapshot of its level-0 motion, so that the SoC can judge the frame without reading its 1,024,000 vectors. The snapshot holds a histogram of 25 bins, the number of vectors counted and the sums of their x and y components, tagged with the frame number. It is computed from the FLOW_D words as the output sends them. The host reads it from the statistics registers of the interface document while the next frame accumulates. The hardware is described in the motion statistics note.

Counted entries
~~~~~~~~~~~~~~~

An entry with confidence code c is counted when c >= 2 and c >= CONFIDENCE_THRESHOLD (STATS_CONTROL bits 2:0, reset value 4). Codes 0 and 1 are never counted, so every counted vector is textured, and a threshold of 0, 1 or 2 counts every textured vector. A code is a reliability grade, so the reset value leaves out the least reliable vectors, those of codes 2 and 3, whose cost minimum is flat for its cost (4 s <= 2 c0). The output takes the threshold at the start of each locked frame, so one frame is never counted with two thresholds.

Bins
~~~~

The bin of a counted entry depends only on vx and vy, the two's complement fields of the entry in quarter pels. With ax = abs(vx), ay = abs(vy) and m = max(ax, ay):

- The vector is zero motion when m <= 2, and goes to bin 0. Both components then lie within half a pel, which takes in every fit around an integer winner of (0, 0).
- Otherwise it is moving, and its bin is 1 + 8k + d, with the magnitude class k and the direction d below.

=====  ==========  =========================
k      m           Motion
=====  ==========  =========================
0      3 to 7      0.75 to 1.75 px
1      8 to 31     2 to 7.75 px
2      32 to 128   8 px and more
=====  ==========  =========================

A moving vector is horizontal when ax > 2 ay, vertical when ay > 2 ax, and diagonal otherwise. Its direction follows from that and from the signs of the components, with x to the right and y down in the image.

=====  ==========  ========================
d      Sector      Signs
=====  ==========  ========================
0      Horizontal  vx > 0
1      Diagonal    vx > 0, vy > 0
2      Vertical    vy > 0
3      Diagonal    vx < 0, vy > 0
4      Horizontal  vx < 0
5      Diagonal    vx < 0, vy < 0
6      Vertical    vy < 0
7      Diagonal    vx > 0, vy < 0
=====  ==========  ========================

At the boundaries:

- m = 2 is zero motion and m = 3 is class 0. m = 8 is class 1 and m = 32 is class 2.
- A vector with ax = 2 ay or ay = 2 ax is diagonal. For example (8, 4) is bin 10 and (9, 4) is bin 9.
- The sign a sector uses is never zero. A horizontal vector has ax > 0, a vertical one ay > 0, and a diagonal moving vector has both components nonzero.

The whole entry range is classified, so (-128, 0) is bin 21, (127, 63) is bin 17 and (-128, -64) is bin 22, although the fit's range-edge rule keeps vx below 125 and vy below 61 at level 0.

A vector points from the current frame to the previous one, so content moving right in the image gives a negative vx and falls in directions 3 to 5. Lateral motion of either sign is therefore kept apart from zero and from the vertical and diagonal flow that straight ego-motion gives on the ground. The sums separate a net lateral motion (crossing traffic, a turning vehicle) from the radial field of straight driving, whose components largely cancel. The classes follow the rates of park-assist and cross-traffic scenes. At an assumed focal length of 400 px, a car crossing at 5 m/s, 10 m behind the camera, moves 6.7 px per frame (class 1), slow manoeuvring falls in class 0 and near or fast objects in class 2. The limits need no multiplier. Zero motion and the classes are tests of the high bits of m, and the sectors take one shift and one compare each.

Counters
~~~~~~~~

=========  =====================  ==================================
Value      Width                  Range at 1280 x 800
=========  =====================  ==================================
Each bin   20 bits, unsigned      0 to 1,024,000
Count      20 bits, unsigned      0 to 1,024,000
Sum of vx  28 bits, two's compl.  -131,072,000 to 130,048,000
Sum of vy  27 bits, two's compl.  -65,536,000 to 64,512,000
=========  =====================  ==================================

The count is the number of counted entries and equals the sum of the bins. Every value wraps at its width and none saturates. No value can reach its limit at 1280 x 800, and the RTL must refuse an ACTIVE_LINES above 819 at elaboration, where the count would first overflow.

Publication
~~~~~~~~~~~

A frame publishes its snapshot when it is a locked frame whose FLOW_FRAME_VALID is still high at the end of its last active line, exactly the frames that FRAMES_VALID counts. Every line of such a frame is valid, so the snapshot covers all of its entries. Its frame number is the number that the frame's trigger carried.

- A locked frame that turns invalid, a free-running frame, a frame whose trigger was ignored and a frame cut by an out reset publish nothing. The snapshot published last stays readable with its own frame number.
- An out reset in the middle of a frame discards what the frame had counted. Counting starts again with the next locked frame.
- The snapshot crosses from out to ctrl as 29 numbered words: the frame number (index 0), the count (1), the two sums (2 and 3) and the bins (4 to 28). ctrl publishes only a block that starts with word 0 and continues with every index in order up to 28. A block with a missing index, or one broken by a "none" word from out or by a ctrl reset, is dropped, and so are the words after the break up to the next word 0. A ctrl reset during the transfer therefore never publishes, wherever it starts and ends.
- STATUS.STATS_VALID is set by a publication. It is cleared when an output frame ends (the ctrl copy of FRAMES_VALID or FRAMES_INVALID changes), when the out domain leaves a reset and by a ctrl reset. It is 1 exactly when the statistics registers hold the snapshot of the last output frame that ended, so it reads 0 between the end of a valid frame and its publication.
- After a ctrl reset (RESET_N, or PLL B losing lock) the statistics registers read zero until the next publication.

The reference model gives the snapshot of every valid frame (``flowmodel run`` writes ``stats_TTTT.txt``, with the threshold set by ``--stats-threshold``).

Size and the four-region version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SoC will later ask for four programmable regions, each a rectangle in level-0 pixels with its own histogram. That change must grow the statistics and output units by less than a tenth each. The structure that keeps the growth small is set now (motion statistics note).

- The histogram memory is a block RAM addressed by region mask and bin. An entry makes exactly one read-modify-write, at its bin and at the 4-bit mask of the regions that contain it, however the regions overlap. The whole-frame unit uses mask 0 only.
- After the frame, one pass adds the mask words into the histograms of the whole frame and of each region, sends them to ctrl and clears the memory. The whole-frame pass sends the bins unchanged.
- The row edges of the regions are kept in words 25 to 31 of the out statistics RAM, which no bin uses. They are read in horizontal blanking through the read port of the read-modify-write, which is idle then, so the row test needs one comparator and no edge registers.
- The ctrl copy is a block RAM with room for five histograms in each of its two banks and for the region bounds.

Every size below is in one unit, the LUT4 count that nextpnr gives after packing ("Total LUT4s"), in which a carry cell counts as two. The bases are out-of-context packs of out_top and ctrl_top with the whole-frame unit (synth/ooc/out_top.sh and ctrl_top.sh) and standalone syntheses of motion_stats and core_sequencer. The growth is estimated from its parts in the same unit: a 20-bit carry chain is 20 LUT4, an 11-bit equality 8 LUT4 and a 32-bit multiplexer of n inputs about 16n LUT4.

==================================================================  =====  ====  =========
Whole-frame unit as built                                           LUT4   FF    Block RAM
==================================================================  =====  ====  =========
motion_stats (out)                                                  415    221   1
stats_registers (ctrl)                                              100    60    1
==================================================================  =====  ====  =========

The crossing adds 66 flip-flops in ctrl_top (41-bit handshake and 3-bit threshold link), and the design then holds 195 of 208 block RAMs.

==================================================================  =====  ====
Four-region additions, out domain                                   LUT4   FF
==================================================================  =====  ====
Column counter                                                      12     11
Column edge compares (8 x 11 bits) and region flags                 68     4
Row test: one 10-bit compare on the RAM output and a word counter   16     7
Region mask, 4 more address bits and their forwarding compare       8      12
Bounds from ctrl: column edges in flip-flops, row edges to the RAM  16     88
Pass: mask and region counters, accumulator into the RMW adder      46     27
Total                                                               166    149
==================================================================  =====  ====

==================================================================  =====  ====
Four-region additions, ctrl domain                                  LUT4   FF
==================================================================  =====  ====
Bounds kept in the ctrl RAM: host writes share its write port       31     0
PAGE field in the read address, write decode                        9      3
Bounds link to out, one region at a time                            8      46
Total                                                               48     49
==================================================================  =====  ====

Neither block RAM grows. The out RAM then holds 16 masks by 32 words of 20 bits (all 512 words), and the ctrl RAM two banks of five 32-word pages and the bounds.

We claim the grouping of the customer's unit table. The statistics unit is its row "SPI registers, statistics, sequencer", so it holds ctrl_top, motion_stats and core_sequencer, and the output unit is the flow output and video timing, which is out_top without motion_stats. All region logic is statistics logic in either domain, so the statistics unit takes the whole growth and the output unit none.

==========================================================================  =====  ======  =====
Unit                                                                        Base   Growth  Share
==========================================================================  =====  ======  =====
Statistics unit (ctrl_top 1,485, motion_stats 415, core_sequencer 470)      2,370  214     9.0%
Output unit (out_top 2,038 without motion_stats)                            1,623  0       0%
==========================================================================  =====  ======  =====

The statistics unit keeps 23 LUT4 below a tenth, which is within the error of the estimate, so the region RTL must be packed out of context against 2,370 before it is taken into the design. Our own resource table counts the out part with the output unit and the ctrl part with the register unit. In that grouping the shares are 166 of 2,038 (8.1%) and 48 of 1,485 (3.2%).

Clocks
------

==========  ==========  =================================  ===================================
Domain      Frequency   Source                             Logic
==========  ==========  =================================  ===================================
cam         48 MHz      CAM_PCLK                           Capture, pyramid builder, heartbeat
mem         133.33 MHz  PLL A from OSC_48M                 SDRAM controller, DMA ports
sdram_clk   133.33 MHz  PLL A, phase-shifted output        Forwarded SDRAM_CLK only
core        90 MHz      PLL B from OSC_48M                 Search, reference census, sequencer
ctrl        50 MHz      PLL B                              SPI registers, watchdog, statistics
out         48 MHz      OSC_48M                            Video timing, result row read-out
==========  ==========  =================================  ===================================

PLL A runs its VCO at 533.33 MHz (input divider 9, feedback divider 25). PLL B runs at 450 MHz (input divider 8, feedback divider 15), with output dividers 5 for core and 9 for ctrl. The SDRAM_CLK phase is derived in the SDRAM interface budget of the interface document.

Every crossing between domains is one of three kinds: an asynchronous FIFO with Gray-coded pointers, a toggle handshake carrying a bounded word, or a two-flop synchronizer on a level or a Gray-coded count.

==================  ==========  ==========================================================  ==================
From                To          Signals                                                     Kind
==================  ==========  ==========================================================  ==================
cam                 mem         Pyramid write data, row headers, frame end marker           FIFO
mem                 core        Trigger with frame number, write done flags                 Handshake
mem                 out         Trigger with frame number                                   Handshake
core                mem         DMA descriptors (five search-side streams)                  Handshake
mem, core           core, mem   Search-side stream data                                     FIFO
core                out         Result rows, completed-row count per tile                   Dual-clock RAM, Gray count
out                 core        Consumed-row count per tile                                 Gray count
ctrl                all         Configuration at frame boundaries, soft reset pulses        Handshake
all                 ctrl        Status and statistics snapshots                             Handshake
out                 ctrl        Motion statistics words (41 bits)                           Handshake
ctrl                out         STATS_CONTROL threshold (3 bits)                            Handshake
ctrl                core, out   Camera lost and camera returned                             Synchronizer
mem                 cam         SDRAM initialization done, mem reset seen                   Synchronizer
cam                 ctrl        Heartbeat                                                   Synchronizer
pins                cam, ctrl   CAM_LOCK                                                    Synchronizer
pins                ctrl        SPI_SCLK, SPI_CS_N, SPI_MOSI (oversampled)                  Synchronizer
pins                all         RESET_N                                                     Reset synchronizer
==================  ==========  ==========================================================  ==================

Resets
------

RESET_N resets every domain. It is asserted asynchronously and released synchronously in each domain, and each PLL domain is held in reset until its PLL locks. The SOFT_RESET register pulses a reset into cam, mem, core or out alone, at least 16 cycles of the target clock long. ctrl is reset by RESET_N and by a loss of lock of PLL B, never by SOFT_RESET. A reset of one domain does the following, and nothing else.

======  ===============================================================================================
Domain  Effect of its own reset
======  ===============================================================================================
cam     The frame in capture is aborted and reference valid is cleared. The frame counter and the heartbeat divider keep their values.
mem     The SDRAM is initialized again. Every DMA descriptor is cancelled and every stream drained. A capture in progress is aborted and the search in progress is aborted. Reference valid and flow complete are cleared.
core    The search in progress is aborted and its descriptors cancelled. Reference valid and flow complete are cleared. Result rows that a search completed before the reset stay in the result buffer and are sent.
out     The output restarts in vertical blanking and locks to the next trigger. Result rows of the frame in progress are discarded.
======  ===============================================================================================

No port accepts a transfer while the logic behind it is in reset. Each side of a crossing sees the other side's reset through a synchronizer and holds its ready or valid low until both sides are out of reset. After a reset of its read side, a crossing FIFO reads nothing until its write side has cleared its pointer and acknowledged the clear, which with CAM_PCLK stopped is after the clock returns. A DMA descriptor that was open when either side was reset is cancelled rather than resumed. Stream words carry their descriptor number, and a word of any other number is dropped. A handshake's ready and valid are registers, which its own side's reset clears at once. The far side's reset reaches them through two synchronizer stages and one register, so a word can still be sent in the first three source cycles of a reset on the far side. That side drops it on arrival, as it drops a word in flight, and such a trigger is not counted in TRIGGERS_LOST.

TRIGGERS_LOST counts the triggers that mem cannot offer because core or out is in reset, and not the ones dropped on arrival. mem cannot tell a dropped word from a taken one, because the acknowledge comes back in both cases, and the side that drops it is in reset and cannot count. A count would need a drop flag sent back across the crossing after the reset. It is not built, because the frame ends as it would had its trigger come a cycle later and been counted:

- A trigger dropped by core leaves its frame unsearched. The core reset has cleared reference valid, so the frame would not have been searched anyway. The next frame is not searched either, because reference valid stays clear. The output still locks to both frames and sends them invalid.
- A trigger dropped by out gets no locked frame. The output free-runs from 1.05 periods after the reset until the next trigger.

Either way the lost frame ends as an invalid output frame in FRAMES_INVALID, or as a missing one, and LAST_VALID_FRAME does not move. The resets that can drop a trigger are RESET_N, a SOFT_RESET write and a loss of PLL B lock, which sets STATUS.SETTINGS_RESET, so the host knows of each one without the count. TRIGGERS_LOST is therefore a lower bound of the triggers lost to resets.

PLL lock loss
~~~~~~~~~~~~~

A PLL that loses lock holds the domains it clocks in reset, asynchronously, until it locks again. The reset then ends synchronously in each domain, as after RESET_N. Counters are cleared only by RESET_N, so they keep their counts through a loss of lock.

=======  =============  ==============================================================================================
PLL      Domains        Effect while unlocked and after it locks again
=======  =============  ==============================================================================================
A        mem            A mem reset for as long as the loss lasts. The SDRAM is initialized again after the lock returns, so SDRAM_CLK, the commands and STATUS.SDRAM_READY follow the power-up sequence. A capture and a search in progress are aborted, and reference valid and flow complete are cleared. The registers keep their values.
B        core, ctrl     A core reset and a ctrl reset for as long as the loss lasts. The host settings (CONTROL, TEXTURE_THRESHOLD, IRQ_ENABLE, STATS_CONTROL), IRQ_STATUS and the statistics window return to their reset values, and STATUS.SETTINGS_RESET is set. The watchdog restarts with the camera not present, which holds cam in reset and is not counted in CAMERA_LOSSES, and the camera returns as after any loss. Counter events that happened during the loss are raised in IRQ_STATUS within 1 us after it ends. The SPI slave answers no frame during the loss, and SPI_MISO stays low. HOST_IRQ_N is high from the loss until the host enables an interrupt again.
=======  =============  ==============================================================================================

In both cases the output keeps running on OSC_48M and sends invalid or free-running frames, and valid flow comes back without help from the host, with the second complete frame captured after mem and the camera are both ready again. STATUS.PLL_MEM_LOCK and STATUS.PLL_CORE_LOCK show the lock of each PLL. A host that polls STATUS finds SETTINGS_RESET set after any ctrl reset and writes its settings again. Its write to CONTROL clears the bit.

A loss of lock of PLL B also aborts a capture in progress, because the watchdog's restart holds cam in reset. That capture is counted in FRAMES_ABORTED, and ABORT_CAUSE has no bit for it.

The ctrl reset sets HOST_IRQ_N and clears SPI_MISO in their I/O registers asynchronously, so both pins take their reset levels at the loss even if PLL B stops its outputs. An SPI frame overlapped by the loss is lost: a write whose last bit has not arrived is dropped, and a read returns the bits sent before the loss followed by zeros. The slave then waits for SPI_CS_N high before it takes a new frame, and the host finds SETTINGS_RESET set at its next STATUS read. The soft reset requests and the watchdog's record of a frame it counted keep their values through a ctrl reset, so a loss of lock of PLL B neither resets another domain nor counts a frame twice.

An aborted search also resets the client side of the five search ports for 16 core cycles (the search-port reset), which cancels their descriptors as a core reset does. The search-port reset reaches those ports only. The trigger crossing and the mem reset flag of the core are reset by a core reset alone, so a trigger or a mem reset that falls into a search-port reset still reaches the sequencer and takes effect as at any other time. The sequencer never masks the mem reset flag.

A trigger that reaches the sequencer in the last cycle of its wait for the ports after a reset is taken like any other trigger. When it is eligible its search starts at the end of the wait, and it supersedes a search that was pending there.

SDRAM
-----

The SDRAM is a 512 Mbit x32 SDR part (4 banks, 8192 rows, 512 columns) at 133.33 MHz with CAS latency 3. The figures below are assumed from typical -7 grade data sheets and must be checked against the part that is fitted.

==============  ===========  ================
Parameter       Value        Cycles at 7.5 ns
==============  ===========  ================
tRCD            15 ns        2
tRP             15 ns        2
tRAS (min)      42 ns        6
tRC             60 ns        8
tRFC            70 ns        10
tWR             14 ns        2
tMRD            2 clk        2
tREFI           7.8 us       1040 (refresh every 1000 cycles)
tAC (CL3)       5.4 ns
tOH             2.5 ns
tIS, tIH        1.5, 0.8 ns
tDS, tDH        1.5, 0.8 ns
Power-up wait   200 us       26,667
==============  ===========  ================

A word address A[23:0] maps to the part as row = A[23:11], bank = A[10:9] and column = A[8:0], so consecutive 512-word blocks rotate over the four banks. Every image or flow row starts on a block boundary (level 0) or half or quarter block (levels 1 and 2), so consecutive rows fall in different banks.

==================  ============  ===============  ============================
Region              Base (words)  Row pitch        Size (words)
==================  ============  ===============  ============================
Pyramid buffer b    b x 0x90000   L0 512, L1 256,  537,600 (L0 at +0,
                                  L2 128           L1 at +0x64000, L2 at +0x7D000)
Flow buffer f       0x1B0000 +    L0 512, L1 256,  537,600, same layout
                    f x 0x90000   L2 128
==================  ============  ===============  ============================

A pyramid row holds 4 pixels per word, pixel 4k+j in bits 8j+7..8j. A flow row holds the packed 12-bit vectors. The map uses 10.75 MB of the 64 MB part.

A DMA burst is at least one tile-row segment (80 words of level-0 luma or 120 words of level-0 flow) and stays inside one SDRAM row.

Budgets
-------

Search rate
  Four tiles at 90 MHz and 6 cycles per search give 60.0 M searches/s inside a row. With the 9 warm-up and fit periods of every row, the groups of a level run at 53.9, 56.8 and 58.4 M/s at levels 2, 1 and 0, at least 1.34 times the average need of 1,344,000 x 30 = 40.3 M/s (frame schedule).

Bandwidth
  A search moves 5.375 bytes at levels 1 and 0 (current and reference luma 1 byte each, flow write and temporal read 1.5 bytes each, coarse read 0.375 bytes) and 5.0 bytes at level 2, so a frame needs 256 MB/s on average. The SDRAM gives 372 MB/s at 70% efficiency, and the memory testbench moved 453 MB/s with the level-1 mix. The top-level testbench measures the load per phase at full size as column commands of 32 bytes, masked words included, on a frame with temporal seeds. The level-0 prefill follows level 1 and never adds to it.

  ======================  ==============  =================  =================
  Phase                   Nominal camera  1281-sample lines  Worst of 533 MB/s
  ======================  ==============  =================  =================
  Average over a frame    268 MB/s        268 MB/s           50%
  Level 2                 307 MB/s        361 MB/s           68%
  Level 1                 326 MB/s        389 MB/s           73%
  Level 0 with camera     285 MB/s        269 MB/s           53%
  ======================  ==============  =================  =================

  The load over any 100 us reaches 520 MB/s with either camera. Levels 2 and 1 lose at most 56 cycles to the capture (frame schedule).

Latency
  T + 10 us + D + 800 lines x 29.167 us = T + 31.34 ms, against 50 ms, a margin of 18.66 ms. While the search of the frame before still runs as the capture ends, the trigger comes up to 50 us after T (frame schedule), and the last line leaves by T + 31.38 ms, a margin of 18.62 ms. Inside D, levels 2 and 1, the level-0 prefill and the first groups leave 1.62 ms at the worst SDRAM load (frame schedule).

Resources
  The estimates per unit, before design, were as follows. The measured figures are kept in runs/.

  ==================================================  ======  =====
  Unit                                                LUTs    EBR
  ==================================================  ======  =====
  Capture and pyramid builder                         1,800   4
  SDRAM controller and six DMA ports                  3,500   10
  Reference census                                    500     3
  Band slices, window rotators and ring control, 4    19,000  120
  Search pipelines with current census, 4             28,000  12
  Subpixel fit and confidence, 4                      2,400   0
  Temporal, coarse and upper vector buffers           2,500   13
  Result row buffers, video timing, statistics        1,500   20
  SPI registers, sequencer, watchdogs                 2,500   2
  Total                                               61,700  184
  ==================================================  ======  =====

  A cost lane is about 625 LUTs (216 XORs, a popcount tree and the final adder), and a window rotator about 4,500 per slice. Block RAM is the scarce resource. The result row buffers hold 16 rows per tile (5 block RAMs each), which raises the block RAM estimate to about 184 of 208.

Pins
  115 of 205 I/O. Banks 0 and 1 carry the 57 SDRAM pins at 3.3 V, bank 6 the 22 camera pins at 1.8 V, and banks 2 and 3 the 36 flow, host and board pins at 1.8 V. The pin table is in the interface document.
