# Flow co-processor

A SystemVerilog image for the Lattice ECP5-85F (LFE5U-85F, speed grade 8, CABGA381) that computes dense census block-matching optical flow at 1280x800 and 30 frames per second. Each camera frame is reduced to a three-level luma pyramid in a 32-bit SDR SDRAM and matched coarse to fine against the frame before, with 45 candidates per pixel from four seeds and the zero window, a parabola fit to quarter pels and a confidence code. The level-0 vectors go out on a 24-bit video port to the SoC, and an SPI slave gives the registers.

| Document | Content |
|---|---|
| doc/spec.rst | Algorithm rules, formats, frame schedule, camera loss, resets, clocks, crossings, SDRAM map, budgets |
| doc/interface.rst | Every pin, camera input, flow video timing and word, SPI frame, register map, concurrent requests, SDRAM interface budget |
| doc/tile.rst | The search tile and its band slice |
| doc/dma.rst | The DMA ports, arbitration, bursts and the SDRAM controller |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| runs/ | Records of the runs that decided something, with their figures |

## Tests

`make ci` is the test command, and `.ci/run` calls it after installing what it needs. At commit 7b493b0 it passed all 14 stages in 18 minutes from a fresh clone with an empty HOME. It builds and tests the reference model, checks the pin file and the flow settings, lints the RTL, runs every unit testbench and the top-level testbench on short frames (80 lines), synthesizes the whole design and packs it for the device, and checks that the planted faults of `tests/mutants.tsv` are caught. Top-level scenarios that fail are accepted only when `tests/known_failures.txt` lists them with a reason, and each of them is also in the known issues below.

`make full` makes the full-size results outside CI: the accuracy run on the full-length scenes, the top-level testbench on full 1280x800 frames, place and route on four seeds, the pin ring and the out-of-context runs of the units. Every stage is redone when the content of its inputs changes, not their dates.

We keep `build/` as a symbolic link to a folder under /var/cache. It is not committed.

## Status

| Item | Result | Source |
|---|---|---|
| Model accuracy, textured level-0 vectors within 1 px | 99.41% over five full-length scenes (required 90%) | runs/accuracy-8763588.md |
| Model unit tests | 719 checks pass | commit d123cd9 |
| Pin file against the package data | 115 pins, 0 errors, 12 bad copies caught | commit 7960f73 |
| Pin ring on the real pins | every product I/O register in its I/O cell, all clocks met | commit 7960f73, tests/pinring |
| Tile testbench (every cost, winner, fit and output against the model) | 11 of 11 CI cases pass | commit 90feb88 |
| Core testbench (every stored vector and level-0 result) | 88 checks pass at 40 lines | commit 2ac29d3 |
| Memory, capture, control and output testbenches | all pass, each catches its planted faults | commits ae2acf3, 299622b, 249c303 |
| Predictor loop | 12 cycles at R = 2, tile alone 132 MHz against 120 | synth/ooc/search_tile.md |
| Whole design, logic cells | 81,325 of 83,640 (97%), 185 of 208 block RAMs | CI pack step at commit 7b493b0, runs/pnr-2.md |
| Whole design, place and route | not finished; placement estimates miss core, mem and CAM_PCLK | runs/pnr-2.md |
| Top-level testbench on short frames (80 lines, every FLOW_D word and stored vector against the model) | 10 of 10 scenarios pass | commit 521839f |
| Three full 1280x800 frames through the pins, word for word against the model | pass, latency 31.34 ms against 50 ms | runs/full-frames-534ad6f.md |
| Line coverage of rtl/ by the top-level scenarios | 97.4% against 90% | `make -C tb/top coverage` on commit 1d566d1 |

## Known issues

Each item gives what is missed or not built, and why.

1. **Logic cells.** The whole design packs to 81,299 of 83,640 logic cells (97%, runs/pnr-2.md), against about 62,000 in the estimate. The search tile is about 15,000 cells against about 12,400. Two attempts are recorded: the cost lane rework saved about 16,400 cells, and a gated band selection missed timing and was reverted (runs/band-area-1.md). A third, on the rest of the pipeline, has not been made.
2. **Place and route and timing closure.** Place and route of the 97% netlist (seed 1 with the static placer, seed 2 with the heap placer) was still routing when this state landed. The post-placement estimates of seed 1 miss three of the five clocks: core 61.8 MHz against 90, mem 106.3 MHz against 133.33 and CAM_PCLK 45.4 MHz against 48 (ctrl 67.6 against 50 and the out clock 90.2 against 48 pass). The fill explains most of it. No bitstream of the product was packed, no placement picture was made, and the four-seed table is still to come.
3. **Hold timing** is not reported by nextpnr-ecp5, so hold is not checked.
4. **Cross-clock paths** are listed in the specification and use synchronizers, FIFOs and handshakes, but their routed delays are not bounded by any check, because nextpnr does not constrain them.
5. **SDRAM pad timing** is not timed by nextpnr. The SDRAM_CLK phase (157.5 degrees) comes from the interface budget, whose ECP5 and board figures are assumed. The top-level testbench models the assumed 4.0 ns output delay and 0.5 ns board delay.
6. **DRIVE on 1.8 V pins** is not set by the Trellis bitstream tools, so the 31 flow and host outputs keep the device default drive. The LPF still states DRIVE=8.
7. **Levels 2 and 1 exceed their budget.** Three full frames pass through the pins word for word (runs/full-frames-534ad6f.md), but levels 2 and 1 take 5.92 ms against the specification's 5.33 ms (5.87 ms with the memory stretch), because each tile row spends 9 warm-up and fit periods. D = 8 ms still leaves 1.8 ms. Camera loss and resets run only on 80-line frames.
8. **The gate-level smoke test on the synthesized netlist and the four-state Icarus run** have not been run. Line coverage of rtl/ from the short-frame scenarios is 97.4% (2,617 of 2,686 lines, `make -C tb/top coverage`), with the band slice lowest at 74.1%.
9. **Short frames use a longer D.** At 80 lines the level-0 pass takes about 2.5 ms, because the band prefill weighs more in a short frame, so the short-frame runs use D = 1.8 ms and a 140-line camera frame. At full size the level-0 pass takes about 1,618,000 cycles unpaced (18 ms) and is paced by the 23.3 ms output.
10. **Frame counter wrap** at 65532 is built in capture and the model but no test reaches it.
11. **Frames are lost at trigger periods below about 30.9 ms**, because a search ends at the next trigger and runs at most 16 rows ahead of the output (specification, output frames).
12. **The search ports share one reset input of mem_top with the trigger crossing.** A trigger arriving in the 16 cycles of a search-port reset would be lost. The core masks core_mem_reset for 24 cycles after its own port reset, so a mem reset entirely inside that window would be missed.
13. **The flow writer has no hardware flag** for a flow write port stalled for about two tile rows, which would overwrite a segment. Only a simulation assertion catches it.
14. **Accuracy misses** concentrate at object boundaries (14% of boundary vectors miss) and at the brightness step frame, which was not investigated. The confidence code does not separate misses from hits well (runs/accuracy-8763588.md).
15. **The output unit's out-of-context run** needs its 20 block RAMs fixed to one row, because the static placer does not legalize them otherwise. The full-chip run may meet the same.
16. **SPI_MISO** is valid about 80 ns plus the pad delay after the SPI_SCLK falling edge, against 125 ns at the 4 MHz maximum, a thin margin.
