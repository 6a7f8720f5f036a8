# Sign-off of the timing steps

Every run below started in a fresh clone of the repository with build/ linked to an empty folder. The RTL of run S is that of 2e04e4b. The stages ran side by side on one machine with the layouts of runs/pnr-10.md, so the wall times are those of a loaded machine.

| Stage | Command | Commit | Wall time | Result |
|---|---|---|---|---|
| Place and route, run S | `make -j4 pnr` | 2e04e4b | 2 h 01 min | passes: every clock met on seeds 1, 2 and 4, seed 3 misses core_clk (runs/pnr-10.md) |
| Second build of seed 1 | `make pnr PNR_SEEDS=1` | 2e04e4b | 1 h 45 min | same netlist, bitstream, configuration text and SDF byte for byte, flow check fails as it must with one seed |
| Three full frames | `make top-tb-full` | 2e04e4b | 956 s | PASS, 44 checks, latency 31.339 ms, levels 2 and 1 of frame 2 in 112,920 and 419,849 core cycles, as on a27cbe5 |
| Worst SDRAM load | `make top-tb-full-burst` | 2e04e4b | 936 s | PASS, 44 checks, SDRAM 361 and 389 MB/s in levels 2 and 1 |
| Camera loss at full size | `make top-tb-full-camera-loss` | 2e04e4b | 2,400 s | PASS, 96 checks, 473.459 ms simulated |
| SDRAM board corners | `make top-tb-io-corners` | 2e04e4b | | 6 of 6 as expected: the four corners pass with 67 checks, the two delays outside the budget fail 22 |
| Four-state run | `make four-state` | 2e04e4b | 250 s | PASS, no X or Z on 15 control outputs |
| Pin ring | `make pinring` | 2e04e4b | | pass |
| Gate-level smoke bench | `make gate-smoke` | 2e04e4b | 946 s simulation | PASS, 12 checks |
| Gate-level frames | `make gate-frames` | 2e04e4b | 1,575 s simulation | PASS, 36 checks, 19.070 ms simulated |
| Line coverage | `make coverage` | 2e04e4b | | 97.7% of rtl/ (3,057 of 3,130 lines) against 90%, 29 scenarios pass |
| Shared core logic out of context | `sh synth/ooc/core_top.sh units` | 2e04e4b | | 125.17 MHz against 120 |
| Memory unit out of context | `sh synth/ooc/mem_top.sh` | 2e04e4b | | **173.1 MHz against 177.8**, on the arbiter's grant logic (5.78 ns, 4.28 ns of it routing), which the change did not touch. At c11e2c2 the same script gave 186.4 MHz |
| Control unit out of context | `sh synth/ooc/ctrl_top.sh` | c11e2c2 | | 121.45 MHz against 67; ctrl did not change after c11e2c2 |
| CI | `env HOME= ./.ci/run` | 2e04e4b | 15.3 min | 18 of 18 stages, 29 top-level scenarios, no known failure |

The search tiles, capture and the output unit did not change, so their out-of-context figures and the accuracy run of 1647f91 stand. The SDRAM traffic and the search cycle counts of the full-size runs are those of a27cbe5, so the read ports' register stage adds latency that the streams hide.

The memory unit misses its out-of-context target, a third above mem_clk, by 2.6%. Its worst path lies in the arbiter, and the full-size layout meets mem_clk on the seeds that runs/pnr-10.md gives, so it is listed and not worked on.

`make -j full` was not run as one command. The stages above are its stages, run separately.
