Search tile out-of-context run
==============================

The tile runs R = 2 interleaved rows. A row owns every second pixel period of six cycles, so the predictor loop from the winner of pixel x to the left-group fetch of pixel x+1 has 12 cycles. Each candidate carries its own next fetch address (winner column plus one, clamped to the right image edge, and the winner row) through the group minimum tree. The seed clamp and the address arithmetic are therefore off the loop. The running winner is a register, and the fetch register takes the next left fetch from it, so the winner compare and the fetch choice lie in different cycles.

Loop latency
------------

Every stage below ends in a register. The stage count is fixed by construction, and the simulation checks that the left winner is complete in the cycle before the next left fetch.

====================================================  ======
Stage                                                 Cycles
====================================================  ======
Band slice, from the input register to the rotators  5
Lanes: XOR and popcount in three register stages     3
Clamp mux of the candidate costs, first compare       1
Second and third compare levels                       1
Group minimum against the running winner              1
Fetch choice into the fetch register                  1
Total                                                 12
====================================================  ======

The loop takes exactly 6R cycles at R = 2. A larger R pads the nine costs before the tree. Because the tree ends a pixel one cycle before its left fetch, the results leave the tile through one more register, which keeps every port of the tile on the cycles of the row schedule.

Each row also spends 8 periods of warm-up on the current census and texture before its first pixel, and one period after its last pixel for the final fit. Rows of consecutive groups overlap, so this costs 9 periods per row and stripe. The development check measured 6.73, 6.38 and 6.20 cycles per pixel at levels 2, 1 and 0 against 6 nominal. At 90 MHz, levels 2 and 1 then take 5.73 ms instead of 5.33 ms, or 6.31 ms with the 10% memory stretch.

Runs
----

The flow is ``synth/ooc/search_tile.sh [R] [full|timing] [TILE]``, with R = 2, ``full`` and tile 0 by default. It reads every file of ``rtl/tile`` with the ECP5 cell models of Yosys, keeping CCU2C, PFUMX and L6MUX21 as primitives, runs ``synth_ecp5`` and then nextpnr-ecp5 with ``--85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 120 --threads 1``. Products go to ``build/tile/ooc_r<R>_<variant>_tile<TILE>/``, and the script exits non-zero when nextpnr fails timing. Runs 1 to 13 were made before the tile argument and the thread setting existed, with tile 0 and nextpnr's default threads. The ``timing`` variant replaces the band slice with ``tb/tile_stub/band_slice_timing.sv``, which has the same stages, RAMs and rotator widths but simplified addressing. nextpnr reports only the worst path, and that variant shows the worst path of the tile's own logic.

Between runs 9 and 10 the band slice changed and ``tile_ram`` was marked ``no_rw_check``. Run 11 adds the cost lane with its adders mapped by hand to CCU2C cells and the ``HEIGHT0`` parameter.

=====  =========  ==========  ======================================================
Run    Variant    Fmax        Worst path
=====  =========  ==========  ======================================================
9      full       130.4 MHz   band slice, ``s2_base`` bank address (7.67 ns)
9      timing     128.5 MHz   ``slot`` to the luma read address, read-during-write logic
10     full       106.0 MHz   band slice, RAM output through the column pick (9.43 ns)
10     timing     128.8 MHz   rotator of the timing stand-in (7.77 ns)
11     full       132.0 MHz   tile, candidate column to ``colnext`` (7.58 ns)
11     timing     115.3 MHz   rotator of the timing stand-in (8.67 ns)
=====  =========  ==========  ======================================================

Run 9 ends with::

    Info: Max frequency for clock 'core_clk': 112.89 MHz (FAIL at 120.00 MHz)
    Info: Max frequency for clock 'core_clk': 130.40 MHz (PASS at 120.00 MHz)

The first line is the estimate after placement and the second the routed result, with a worst slack of +0.66 ns. Run 11 is the tree as it stands, and it ends with::

    Info: Max frequency for clock 'core_clk': 112.04 MHz (FAIL at 120.00 MHz)
    Info: Max frequency for clock 'core_clk': 131.98 MHz (PASS at 120.00 MHz)

Its worst path lies in the tile (candidate stage, +0.75 ns at 120 MHz). Run 12 moves the upper and coarse seed stores to block RAM (runs/area-3.md) and takes the tile from 16,083 to 14,992 logic cells at 133.0 MHz. Run 13 is the smaller local logic of runs/area-4.md, 13,091 cells at 131.7 MHz. Run 14 adds the confidence steps of runs/accuracy-e91dc1d.md, 13,230 cells at 134.6 MHz. The full tile of run 10 failed on a band slice path that the later band slice no longer has. In runs 10 and 11 the timing variant is limited by the rotator of its own stand-in, which is not the real band slice.

Four tiles
----------

The tiles differ only in ``TILE``, which sets the stripe origin, the current luma words, the band slice apron, the left seed source and the edge substitution of tiles 0 and 3. core_top instantiates them with R = 2 and ``HEIGHT0`` = 800, the defaults of the script. We ran all four tiles side by side, one thread each, at three commits. Each run takes about 12 minutes.

* c16ef29 has the tile RTL of f477c35, so tile 0 now includes the per-tile reset and start copies that run 13 did not have.
* 5c18837 adds simulation checks and a plain census compare (``census_plain``) that synthesis reads and removes as unused. The flip-flops are unchanged, but the Yosys mapping moved by 6 to 50 logic cells per tile.
* 97ed390 adds the confidence steps of run 14 to the fit.

====  =======  ==========  ==============  =======  =====  ==============================================================
Tile  Commit   Placement   Routed          Cells    FFs    Worst path (routed)
====  =======  ==========  ==============  =======  =====  ==============================================================
0     c16ef29  106.99 MHz  126.20 MHz      13,092   8,674  tree ``level2`` cost, winner compare, ``best_next`` and fetch mux into the fetch row register (7.92 ns)
1     c16ef29  104.09 MHz  136.52 MHz      13,558   8,770  ``tmp_col`` through the ``tmp_ready`` compare and the temporal write into the clear of ``tmp_free`` (7.32 ns)
2     c16ef29  103.38 MHz  123.89 MHz      13,519   8,773  tree ``level2`` cost, winner compare, ``best`` enable and fetch mux into the fetch row register (8.07 ns)
3     c16ef29  106.85 MHz  136.91 MHz      13,573   8,786  tree ``level2`` cost, winner compare, ``best`` and ``winner_row`` into the fetch row register (7.30 ns)
0     5c18837  112.83 MHz  139.12 MHz      13,059   8,674  tree ``level1`` through the minimum of four into ``level2`` (7.19 ns)
1     5c18837  92.02 MHz   **118.85 MHz**  13,583   8,770  tree ``level2`` cost, winner compare, ``best`` enable and group field mux into the fetch row register (8.41 ns)
2     5c18837  97.16 MHz   130.62 MHz      13,569   8,773  band slice ``window`` into the first stage of cost lane 1 (7.66 ns)
3     5c18837  118.64 MHz  140.96 MHz      13,579   8,786  band slice ``window`` into the first stage of cost lane 4 (7.09 ns)
0     97ed390  114.43 MHz  138.95 MHz      13,192   8,704  tree ``level1`` through the minimum of four into ``level2`` (7.20 ns)
1     97ed390  112.01 MHz  139.04 MHz      13,743   8,800  band slice ``window`` into the first stage of cost lane 4 (7.19 ns)
2     97ed390  103.42 MHz  133.85 MHz      13,639   8,803  ``fetch_col`` through the band slice column phase lookup into ``f1_col_phase`` (7.47 ns)
3     97ed390  102.64 MHz  126.44 MHz      13,797   8,816  tree ``level2`` cost, winner compare and fetch mux into the fetch row register (7.91 ns)
====  =======  ==========  ==============  =======  =====  ==============================================================

At 97ed390, the tile as it stands, every tile meets 120 MHz, and tile 3 has the least margin (0.42 ns). At c16ef29 every tile meets it as well, tile 2 with 0.26 ns. At 5c18837 tile 1 misses it by 0.08 ns. Its worst path is the last stage of the predictor loop, from a group minimum through the compare with the running winner and the group field multiplexer to the fetch register, and 6.13 ns of its 8.41 ns are routing::

    Info:      logic  0.19  5.68 Source best_next_LUT4_Z_13_D_LUT4_D_Z_PFUMX_ALUT_Z_L6MUX21_D0_Z_L6MUX21_D0_Z_L6MUX21_Z_D1_L6MUX21_Z_D0_PFUMX_Z_ALUT_LUT4_Z.OFX
    Info:    routing  1.29  6.96 Net best_next_LUT4_Z_13_D_LUT4_D_Z_PFUMX_ALUT_Z_L6MUX21_D0_Z_L6MUX21_D0_Z[1] (92,32) -> (81,39)
    Info:    routing  1.15  8.41 Net u_band.f1_slot_below_TRELLIS_FF_Q_DI_PFUMX_Z_C0_LUT4_Z_1_C_LUT4_D_Z_CCU2C_S1_B1_TRELLIS_FF_Q_DI[4] (81,39) -> (74,43)
    Info: 2.29 ns logic, 6.13 ns routing
    ERROR: Max frequency for clock 'core_clk': 118.85 MHz (FAIL at 120.00 MHz)

The same path has 2.28 ns of logic in tile 0 of c16ef29, where it closes at 7.92 ns. Its placement estimate, 92 MHz, is the lowest of all runs, so we placed the same tile 1 netlist again with ``--seed 2`` and ``--seed 3``. They reach 132.73 MHz (``tag0`` through the left seed consume into ``left_present``, 7.53 ns) and 134.01 MHz (band slice ``window`` into cost lane 2, 7.46 ns). The miss is therefore one placement of a loop whose margin depends on where the static placer puts the group field multiplexer, not a longer path in the logic. We did not change the RTL for it, and in the whole design each tile is placed in its own quadrant by the floorplan instead.

nextpnr names the fetch register after the band slice lookup (``u_band.f1_row_phase`` or ``u_band.f1_slot_below``) which its output feeds. Each tile uses 35 DP16KD and no MULT18X18D. Tiles 1 to 3 take 430 to 610 more logic cells than tile 0, the only tile without a left seed path. We did not split the difference by block. Every placement estimate misses 120 MHz, as in the earlier runs, and the routed results spread from 118.85 to 140.96 MHz over small changes of the netlist and the placement.

Cause and fix
-------------

The first full run reached 34.9 MHz. The worst path was inside the band slice (row mod 55 feeding the bank address), and the netlist also held ten MULT18X18D that synthesis had inferred from constant multiples in the ring addresses. The constant multiples were rewritten as shifts and adds, and the small seed buffers were marked as distributed RAM because synthesis had absorbed their output registers into block RAM.

The tile logic alone then reached 66.8 MHz. None of the failing paths were on the loop. They were bookkeeping paths that derived the level geometry from the level register and chained three to five carry chains in one cycle. We registered the geometry at start and split the row-group gate over three cycles. The next-period preparation was spread over the six slots of a period, the luma read plan was precomputed, the current-luma write was given three stages and the fit one more. The texture sums were balanced across slots. Later runs showed the temporal writer (free-column lookup, ready, write, row end) and the block edge substitution keyed on ``width - 1``. These were fixed with a copy register of the free count, a registered last-column flag and edge flags computed during preparation.

The table lists the routed results of the runs. A dash marks a variant that was not run.

===  ==========  ==========  ====================================================
Run  timing      full        Worst path
===  ==========  ==========  ====================================================
1    -           32.6 MHz    band slice row mod 55 (MULT18X18D still present)
2    66.8 MHz    -           level geometry into the row-group gate
3    93.1 MHz    94.1 MHz    preparation read plan, temporal free count
4    83.3 MHz    76.3 MHz    cost clamp index inferred as MULT18X18D
5    103.1 MHz   104.8 MHz   first gate stage
6    111.6 MHz   107.7 MHz   block edge flag, temporal writer
7    115.8 MHz   117.7 MHz   temporal writer, luma RAM output into the byte select
8    -           125.5 MHz   band slice ``s2_base``
9    128.5 MHz   130.4 MHz   band slice ``s2_base``
10   128.8 MHz   106.0 MHz   band slice column pick
11   115.3 MHz   132.0 MHz   tile candidate stage (stand-in rotator in timing)
12   -           133.0 MHz   band slice ``release_row`` into the ``ref_ready`` compare
13   -           131.7 MHz   winner compare of the predictor loop (``best`` to its enable)
===  ==========  ==========  ====================================================

Run 4 was a regression. The clamp mux of the candidate costs was written with an index product, and synthesis placed three multipliers in the group minimum stage. An explicit four-way case removed them. Run 8 also added the output register of the luma and temporal block RAMs, because their clock-to-output of 4.1 ns left no room for the byte select. The first two row pairs of a luma column are therefore read in slots 4 and 5 of the period before. The temporal read starts one slot earlier from the decision registers. Run 9 adds the group minimum of four from six parallel compares. In run 10 the ``no_rw_check`` attribute removed the read-during-write logic that the timing variant of run 9 showed.

Resources
---------

The full runs at R = 2 use the following, band slice included.

============  ==========================  ==========================  ==========================
Resource      Run 9                       Run 10                      Run 11
============  ==========================  ==========================  ==========================
LUT4          18,525                      17,821                      14,683
of which      14,867 logic, 2,884 carry   14,155 logic, 2,892 carry   8,515 logic, 5,394 carry
RAM, RAMW     516, 258                    516, 258                    516, 258
TRELLIS_FF    9,652                       11,376                      8,962
DP16KD        33                          33                          33
MULT18X18D    0                           0                           0
============  ==========================  ==========================  ==========================

The band slice holds 30 DP16KD. The tile adds two for the current luma (one per row parity, 512 x 36) and one for the temporal seeds (three rows of 320 vectors). The coarse seeds, the upper winners and the left seeds are in distributed RAM. For run 9, one cost lane synthesized alone took 738 LUT4 and 25 CCU2C, so the nine lanes took about 7,100 LUT4. The band slice took 5,828 LUT4 in its own run, which left about 5,600 LUT4 for the scheduler, current census and texture, seed stores, candidate tree, fit and writers. We did not split runs 10 and 11 by block.

At R = 3 the temporal ring needs five rows and two DP16KD, and at R = 4 the luma ring no longer fits 512 words per parity. Both exceed the limit of three block RAMs beyond the band slice. They elaborate and pass the development check, but we did not place them.

Open points
-----------

* nextpnr prints one path per clock. Runs 9 and 10 show only band slice paths, so the tile logic of those runs is known only through the timing variant, whose band slice is a stand-in.
* Each result is one placement with the default seed. We did not sweep seeds.
* The band slice reads all five row banks on every fetch, also for window rows that are clamped at the top of the image. Early in a pass this reads ring rows 53 and 54 while they are being written, and the simulation check in ``band_ram`` stops the simulation. The data is never used, and with that check removed the tile testbench suite passes. The fix belongs in the band slice.
