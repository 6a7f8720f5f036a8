Hand-off of the flow co-processor image
=======================================

The image runs on an LFE5U-85F, speed grade 8, in the CABGA381 package. It takes a 1280 x 800 camera at 30 frames per second on a parallel 1.8 V interface, keeps a three-level pyramid of every frame in one 32-bit SDR SDRAM, and sends the level-0 flow of each frame to the SoC on a 24-bit video port with its own pixel clock. The SoC reads and writes the registers over SPI. The specification gives the algorithm, the schedule and the rules of every domain, and the interface document gives every pin, word and register. This note gives what the board and the SoC need from the build, with the figures of commit d91c4db, which is release 1.0 with the mend of its RTL (runs/rtl-mend-1.md) and three timing steps (runs/pnr-10.md, runs/pnr-11.md).

Pins and banks
--------------

The pinout is frozen and listed pin by pin in the pin table. `scripts/check_pins.py` checks it against the package data of the Trellis database, and `scripts/bank_plan.py` prints the plan below from the same data.

====  ===========  =====  ====  =====  ==========================================
Bank  VCCIO        Sites  Used  Spare  Ports
====  ===========  =====  ====  =====  ==========================================
0     3.3 V        27     27    0      SDRAM 27
1     3.3 V        33     30    3      SDRAM 30
2     1.8 V        34     7     27     OSC_48M, RESET_N, HOST_IRQ_N, SPI 4
3     1.8 V        33     29    4      FLOW 29
6     1.8 V        33     22    11     CAM 22
7     1.8 V        32     0     32     none
8     config       13     0     13     none, left to configuration
====  ===========  =====  ====  =====  ==========================================

Of the 205 I/O sites, 115 are used and 90 are spare. Bank 7 carries no port and can take any VCCIO, but 1.8 V keeps the spare sites next to the camera usable at the camera's level. The spare sites are the following.

- Bank 1: A19, B19, B20.
- Bank 2: C18, C20, D17 to D20, E16 to E20, F16 to F20, G16, G18 to G20, H16 to H18, H20, J20, K19, K20.
- Bank 3: L19, L20, T17, U16.
- Bank 6: H2, N1 to N5, P1 to P5.
- Bank 7: A2 to A5, B1 to B5, C1 to C5, D1 to D3, D5, E1 to E5, F2 to F5, G3, G5, H3 to H5.

Several spare sites have a second function that a later board may want: PLL inputs (A19, B20, A4, A5, C18, D17, P3, P4, T17, U16), primary clock inputs (E2, F2, F3, G3, H4, H5, G19, J20, K19, K20, H2, L19, L20) and VREF (B2, D20). Bank 8 keeps the configuration pins.

Every output drives one receiver point to point. The SDRAM outputs run LVCMOS33 at 8 mA (SDRAM_CLK 12 mA) with fast slew, and the 31 LVCMOS18 outputs run at the default drive of the standard, because the bitstream tools set DRIVE only on 3.3 V pins. The drive read back from the release 1.0 bitstream is given in the interface document (drive strength).

Clocks
------

=========  ==========  ======================================================  ====================================================
Clock      Frequency   Source                                                  Notes
=========  ==========  ======================================================  ====================================================
OSC_48M    48 MHz      Oscillator on J19                                       out_clk, and the input of both PLLs
CAM_PCLK   48 MHz      Deserializer on G2, a primary clock input               cam_clk, no PLL, may stop at any time
mem_clk    133.33 MHz  PLL A CLKOP, VCO 533.33 MHz (CLKI_DIV 9, CLKFB_DIV 25)  SDRAM controller and DMA ports
SDRAM_CLK  133.33 MHz  PLL A CLKOS through an ODDRX1F                          Lags mem_clk by 157.5 degrees (3.281 ns)
core_clk   90 MHz      PLL B CLKOP, VCO 450 MHz (CLKI_DIV 8, CLKFB_DIV 15)     Search, reference census, sequencer
ctrl_clk   50 MHz      PLL B CLKOS (divider 9)                                 SPI registers, watchdog, statistics
FLOW_PCLK  48 MHz      out_clk through an ODDRX1F                              Falls at the rising edge of out_clk
=========  ==========  ======================================================  ====================================================

Both PLLs take OSC_48M and have their own lock output. Each domain that a PLL clocks is held in reset from power-up until that PLL locks, and again during any loss of lock. A loss of PLL A resets mem, so the SDRAM is initialized again and the frames of that time are invalid. A loss of PLL B resets core and ctrl, returns the host settings to their reset values and sets STATUS.SETTINGS_RESET, which tells the host to write them again. The output keeps running on OSC_48M through either loss, and valid flow comes back without the host (specification, PLL lock loss). STATUS.PLL_MEM_LOCK and STATUS.PLL_CORE_LOCK show each lock.

Every crossing between the six domains is a Gray-pointer FIFO, a toggle handshake or a two-stage synchronizer, listed in the specification (clocks). The routed delays of every crossing and of the Gray pointers of the seven dual-clock buffers are bounded by `scripts/check_timing.py` after place and route.

Resets
------

====================  ========================  ================================================================
Source                Domains                   Effect
====================  ========================  ================================================================
RESET_N low           All                       Everything, the frame counter and the event counters included
PLL A unlocked        mem                       SDRAM initialized again, capture and search aborted
PLL B unlocked        core, ctrl                Search aborted, host settings to reset values, SETTINGS_RESET set
SOFT_RESET register   cam, mem, core or out     The domain alone, at least 16 cycles of its clock
Camera lost           cam                       Held in reset until the camera returns
====================  ========================  ================================================================

RESET_N is asserted asynchronously and released synchronously in each domain. Its pin has the internal pull-up enabled. A reset of one domain aborts only what that domain does, and each side of a crossing holds its handshake until both sides are out of reset (specification, resets). The camera counts as lost while CAM_LOCK is low or CAM_PCLK has stopped for 64 us, and it returns 10 to 12.9 us after the later of the CAM_LOCK rise and the first CAM_PCLK edge. The deserializer must keep CAM_LOCK high and CAM_PCLK running for 20 us before the CAM_VSYNC of the first frame to be captured.

Floorplan
---------

Each of the four search tiles is kept in one quadrant of the die by `synth/floorplan.py`, which holds two rows of block RAM for the tile's band slice. The tile's two seed unpackers with their register stages, and its result row buffer with its five block RAMs, its row completion logic and the first stages of its completed-row count, share the tile's region, so that the buffer's long wires carry its read side on out_clk. The pyramid write port, with its FIFO, the FIFO's block RAM and the port's reset copy, is kept in a region beside the SDRAM controller (x 52 to 84, y 2 to 24, which holds the block RAM row at y 22), so that its long wires from capture run on CAM_PCLK. The other units are placed freely. The picture shows the placement of the committed seed of the run on d91c4db, one colour per unit.

.. image:: ../runs/pnr-11-placement.png

The colours are tile 0 red (upper left), tile 1 orange (upper right), tile 2 teal (lower right), tile 3 blue (lower left), the shared core logic purple, mem yellow, cam green, out pink, ctrl dark blue and the rest grey. mem sits along the top edge next to the SDRAM pins of banks 0 and 1, with cam beside it near the pyramid port. The shared core logic, with the reference census and the stream units, runs down the middle of the die between the tiles, from mem to the bottom edge. out lies in the middle of the lower half, where the four result buffers' read sides meet, and ctrl in the band between the right-hand tiles. The rows without squares are the block RAM rows, of which the design uses 195 of 208.

Resources
---------

`scripts/unit_resources.py` counts the logic cells (TRELLIS_COMB, a LUT4 or half of a carry cell), flip-flops and block RAMs of each unit in the routed netlist of the committed seed, against the estimate of the specification (budgets). The whole design takes 70,459 of 83,640 logic cells (84%), 49,199 flip-flops (59%), 195 of 208 DP16KD (93%), 130 distributed RAM write ports, 2 of 4 PLLs and no multipliers.

==============================================  ===========  ===========  ===  ============  ============  =====
Unit                                            Logic cells  Flip-flops   EBR  Estimate LUT  Estimate EBR  Ratio
==============================================  ===========  ===========  ===  ============  ============  =====
Search tiles, band slices (4)                   22,359       9,641        120  19,000        120           1.18
Search tiles, cost lanes, fit and the rest (4)  31,776       25,101       20   30,400        12            1.05
Reference census                                2,087        911          4    500           3             4.17
Temporal, coarse, current and flow streams      5,112        5,339        16   2,500         13            2.04
Sequencer and core glue                         620          633          0    none          none
Capture and pyramid builder                     591          512          3    1,800         4             0.33
SDRAM controller and DMA ports                  4,300        3,662        10   3,500         10            1.23
Result row buffers, video timing, statistics    2,083        1,197        21   1,500         20            1.39
SPI registers, watchdog, resets                 1,394        1,895        1    2,500         2             0.56
Stream stages, pins and top-level glue          137          308          0    none          none
Total                                           70,459       49,199       195  61,700        184           1.14
==============================================  ===========  ===========  ===  ============  ============  =====

The RTL is every file under rtl/. Of them, rtl/common/reset_sync.sv is not used by flow_top, and only the routed-delay self-test designs of tests/timing use it.

The design is 14% above the estimate in logic and 11 block RAMs above it. The reference census (the descriptor FIFO and the row control around the census, which the estimate left out) and the stream units (their skid stages and descriptor tables) are furthest above it, while the search tiles, which hold three quarters of the design, are 10% above. The attempts to cut the logic are listed in the README.

Timing
------

The RTL of d91c4db was placed and routed on four seeds side by side (runs/pnr-11.md). Every clock is met on all four seeds, the committed seed 1 among them. The figures are the routed maximum frequencies in MHz.

=============  ========  =======  =======  =======  =======
Clock          Required  Seed 1   Seed 2   Seed 3   Seed 4
=============  ========  =======  =======  =======  =======
core_clk       90.00     105.19   109.41   101.82   105.75
mem_clk        133.33    161.66   159.03   152.53   160.90
ctrl_clk       50.00     119.13   110.55   119.73   99.62
OSC_48M (out)  48.00     95.82    90.43    93.27    92.48
CAM_PCLK       48.00     86.83    81.19    77.54    80.54
=============  ========  =======  =======  =======  =======

core_clk is limited by the shared core logic on seeds 1 to 3 (the flow writer's segment RAM through its tile select, the reference census) and by a tile's seed arithmetic on seed 4, 9.14 to 9.82 ns with half to four fifths of it routing. mem_clk is limited by the walkers' burst tags and the controller and keeps 14% or more in hand. On every seed all 18 crossing pairs are within the smaller of their two periods, all 17 Gray pointers of the seven dual-clock buffers reach their first synchronizer stage within the bound and within one destination period of skew, and hold is met in every domain. The worst hold slack is +0.057 ns between registers in one tile, +0.077 ns within a clock quadrant and +0.100 ns across quadrants, each after the assumed clock skew of 0.30 ns. nextpnr gives the clock network no delay and prints hold violations only inside a clock, so `scripts/check_timing.py` does these checks from the routed SDF. The block RAM inputs and the output DDR inputs that the speed grade 8 database does not cover are not checked.

I/O timing budgets
------------------

The interface document gives each budget in full, with the source of every figure. The following sums up what the board must meet and the margin that is left.

==========  ==========================================================================  ===========================================
Interface   Board and far-side requirement                                              Margin in the budget
==========  ==========================================================================  ===========================================
Camera      Data stable until 3.15 ns after the rising CAM_PCLK edge at the FPGA pins,  Setup not needed. Hold is met only if the
            traces matched to CAM_PCLK within +-0.3 ns                                  deserializer changes its outputs on the
                                                                                        falling edge of CAM_PCLK
Flow        Traces matched to FLOW_PCLK within +-1.0 ns, SoC setup 2.0 ns, hold 1.0 ns  Setup 5.50 ns, hold 7.06 ns over the SoC's
SPI         Input traces matched to SPI_SCLK within +-2 ns, traces 1.0 ns or less,      SPI_MISO setup 15.9 ns at 4 MHz, hold more
            SPI_CS_N low 5 ns before the first SPI_SCLK rise and 25 ns after the last   than 170 ns
SDRAM       Every trace 0.1 to 0.85 ns (15 to 125 mm), matched to SDRAM_CLK within      Read setup 0.11 ns at the slow corner,
            +-0.25 ns, one part point to point                                          read hold 1.46 ns, write 0.93 and 2.57 ns
==========  ==========================================================================  ===========================================

The SDRAM budget sets the SDRAM_CLK phase of 157.5 degrees and the read capture at the fourth mem_clk edge (READ_LATENCY 10). The top-level testbench runs the nominal scenario at the four corners of the SDRAM budget, where it passes, and at two delays outside it, where it fails as it must (runs/io-corners-1.md).

Assumed figures
---------------

Every figure below is assumed, because no data sheet for it was available to us, and each must be checked against the fitted parts and the board before the figures that rest on it are trusted.

========================================================  =================  ==============================================
Figure                                                    Value              Used in
========================================================  =================  ==============================================
Clock skew between two registers, jitter included         0.30 ns            Hold checks of scripts/check_timing.py, budgets
Clock network delay, CAM_PCLK pad to the I/O registers    1.0 to 2.5 ns      Camera budget
Deserializer setup and hold at the FPGA pins              2 and 1 ns         Camera budget
Deserializer settling time after CAM_LOCK rises           20 us (required)   Camera return (specification, camera loss)
OSC_48M high and low time                                 45% to 55%         Flow budget
SoC setup and hold of the flow inputs                     2.0 and 1.0 ns     Flow budget, top-level testbench
SPI_SCLK duty cycle                                       45% to 55%         SPI budget
SoC setup of SPI_MISO                                     10 ns              SPI budget
Uncertainty of SDRAM_CLK against mem_clk                  0.30 ns            SDRAM budget
Output-to-output skew at the SDRAM pads                   +-0.6 ns           SDRAM budget
SDRAM timing (tRCD, tRP, tRAS, tRC, tRFC, tWR, tREFI)     -7 grade values    Controller timing (specification, SDRAM)
SDRAM tIS, tIH, tDS, tDH                                  1.5 and 0.8 ns     SDRAM budget, board model
SDRAM tAC (CL3) and tOH                                   5.4 and 2.5 ns     SDRAM budget, board model
SDRAM tRRD, precharge after a read burst                  2 cycles, burst    DMA document
Board trace delay                                         6.7 ps/mm          SDRAM budget trace lengths
LVCMOS18 default drive                                    8 mA               Drive strength
Declared initial values loaded at configuration           as declared        Four-state run, unit_rst of the core
========================================================  =================  ==============================================

Two sets of device paths are not timed at all. The speed grade 8 database has no hold figure for the read-port inputs of the 36-bit block RAMs and for the SDRAM output DDR inputs, so their hold is not checked, and nextpnr does not time the pins against the parts outside the device, which the budgets do by hand.

Rebuild and check
-----------------

The bitstream is rebuilt from the repository with Yosys, nextpnr-ecp5 and ecppack, the Trellis database and Python 3.

.. code-block:: sh

   ln -sfn /path/to/an/empty/folder build
   make -j4 pnr

`make -j4 pnr` synthesizes the design, places and routes it on seeds 1 to 4 side by side (two to four hours on this machine, most of it routing) and then checks each seed: every clock timed at the specification's frequency, and met on the committed seed and at least one other, with every miss printed (`scripts/check_flow.py`), hold, crossings and the Gray pointers of the dual-clock buffers within their bounds in the routed delays (`scripts/check_timing.py`), the resources per unit (`scripts/unit_resources.py`) and the drive of every pin in the committed seed's configuration (`scripts/check_drive.py`). It packs seed 1, the committed seed, into `build/pnr/seed-1/flow_top.bit` and prints its sha256. Any failed check fails the target.

The bitstream of d91c4db, seed 1, has sha256 9bb1074740a3ea8b35de6cc2b02f3af7d3080b54fb7bf6673b78517088a86cd1. A second build of seed 1 from another fresh clone of the same commit, with `make pnr PNR_SEEDS=1` and an empty build/, gave the same synthesis netlist, bitstream, configuration text and SDF, byte for byte. That target itself fails, because its flow check needs every seed reported.

`make pins` checks the pin file against the package data, and `make pinring` places and routes the pin ring alone to show that every I/O register sits in its I/O cell. `make full` repeats every full-size result of the README.
