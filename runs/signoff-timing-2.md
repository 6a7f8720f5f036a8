# Sign-off of the third timing step

Every run below started in a fresh clone of the repository with build/ linked to an empty folder. The RTL of run T is that of d91c4db. Commit 74b4f59 changes only documents after it, and 75153ee and 08cb232 hold the memory unit and the search tiles of d91c4db. The stages ran side by side on one machine with the layouts of runs/pnr-11.md, so the wall times are those of a loaded machine.

| Stage | Command | Commit | Wall time | Result |
|---|---|---|---|---|
| Place and route, run T | `make -j4 pnr` | d91c4db | 3 h 51 min | passes: every clock met on all four seeds, hold, crossings, Gray pointers and drive pass (runs/pnr-11.md) |
| Second build of seed 1 | `make pnr PNR_SEEDS=1` | d91c4db | 3 h 30 min | same netlist, placement, bitstream, configuration text and SDF byte for byte, flow check fails as it must with one seed |
| Three full frames | `make top-tb-full` | d91c4db | 1,574 s | PASS, 44 checks, latency 31.339 ms, levels 2 and 1 of frame 2 in 112,920 and 419,849 core cycles, as on 2e04e4b |
| The tile change alone | `make top-tb-full` | 08cb232 | 1,559 s | PASS, 44 checks, latency 31.339 ms, the same cycle counts |
| Worst SDRAM load | `make top-tb-full-burst` | d91c4db | 1,361 s | PASS, 44 checks, SDRAM 361 and 389 MB/s in levels 2 and 1 |
| Camera loss at full size | `make top-tb-full-camera-loss` | d91c4db | 4,113 s | PASS, 96 checks, 473.459 ms simulated |
| SDRAM board corners | `make top-tb-io-corners` | d91c4db | about 2,450 s | 6 of 6 as expected: the four corners pass with 67 checks, the two delays outside the budget fail 22 |
| Four-state run | `make four-state` | 74b4f59 | 527 s | PASS, no X or Z on 15 control outputs |
| Gate-level smoke bench | `make gate-smoke` | 74b4f59 | 2,921 s simulation | PASS, 12 checks, 7.415 ms simulated |
| Gate-level frames | `make gate-frames` | 74b4f59 | 1,785 s build, 6,165 s simulation | PASS, 36 checks, 19.070 ms simulated |
| Line coverage | `make coverage` | 74b4f59 | 1,149 s | 97.7% of rtl/ (3,070 of 3,142 lines) against 90%, 29 scenarios pass |
| Search tiles out of context | `sh synth/ooc/search_tile.sh 2 full 0` to `3` | 08cb232 | about 12 min each, side by side | 137.89, 136.13, 130.87 and 138.29 MHz against 120. The worst paths are the tree's second compare level, a band window into a lane, and the current block into a lane (7.23 to 7.64 ns). At 97ed390 two of the four tiles were limited by the predictor loop |
| Shared core logic out of context | `sh synth/ooc/core_top.sh units` | d91c4db | 322 s | 128.11 MHz against 120, flow writer segment RAM into the skid register (7.81 ns). 125.17 MHz at 2e04e4b |
| Memory unit out of context | `sh synth/ooc/mem_top.sh` | 75153ee | 2 min | 189.4 MHz against 177.8, flow port FIFO's block RAM output (5.28 ns). **173.1 MHz** at 2e04e4b, on the arbiter's grant (5.78 ns), and again 173.1 MHz at 6d04ec4 on this machine before the change |
| Arbiter equivalence | `make -C tb/mem equiv equiv-mutant` | 75153ee | 2 s | 97 of 97 cells proven against 6d04ec4, and the planted variant fails with 9 unproven cells |
| Unit testbenches of the changed units | `make tile-tb`, `make core-tb`, `make -C tb/mem check` | 08cb232, d91c4db, 75153ee | | tile 14 cases with the same cycle and ready-low counts as 6d04ec4, the carry census proof; core 215 of 215; mem check with seeds 1 to 9, the mutants and the proof |
| CI | `env HOME= ./.ci/run` | 75153ee, 74b4f59 | 25.9 min, 24.0 min | 18 of 18 stages each, 29 top-level scenarios, no known failure. Both runs shared the machine with place and route and the full-size simulations |

The capture, output and control units did not change, so their out-of-context figures and the accuracy run of 1647f91 stand. Pins and the pin ring were not run again, because no pin, I/O cell or constraint changed.

The stage after each seed unpacker adds a cycle to the seed streams. The core testbench's frame cycle counts move by up to 0.3%, and the full-size runs keep the latency and the level 2 and 1 cycle counts of frame 2.

`make -j full` was not run as one command. The stages above are its stages, run separately.
