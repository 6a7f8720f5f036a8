# Sign-off of the mended RTL

Every run below started in a fresh clone of the repository with build/ linked to an empty folder. The RTL is that of a27cbe5 in every clone, and nothing under rtl/, constraints/ or synth/ changed after it. The clones were taken at different commits, because tests were still being merged while place and route ran, and each row names its commit. The stages ran side by side on one machine with the test work of the day, so the wall times are those of a loaded machine.

| Stage | Command | Commit | Wall time | Result |
|---|---|---|---|---|
| Place and route | `make -j4 pnr` | a27cbe5 | 2 h 25 min | passes: every clock met on seeds 1 and 3, seeds 2 and 4 miss (runs/pnr-9.md) |
| Second build of seed 1 | `make pnr PNR_SEEDS=1` | a27cbe5 | 2 h 13 min | same netlist, bitstream and SDF byte for byte, flow check fails as it must with one seed |
| Three full frames | `make top-tb-full` | 37ca590 | 918 s | PASS, 44 checks, latency 31.339 ms |
| Worst SDRAM load | `make top-tb-full-burst` | 37ca590 | 924 s | PASS, 44 checks, SDRAM 361 and 389 MB/s in levels 2 and 1 |
| Camera loss at full size | `make top-tb-full-camera-loss` | 37ca590 | 2,445 s | PASS, 96 checks, 473.459 ms simulated |
| SDRAM board corners | `make top-tb-io-corners` | 37ca590 | about 20 min | 6 of 6 as expected |
| Units out of context | `make ooc` | 1647f91 | with the next three, 25 min | every unit passes, tiles 126.44 to 139.04 MHz against 120 |
| Four-state run | `make four-state` | 1647f91 | 268 s | PASS, no X or Z on 15 control outputs |
| Pin ring | `make pinring` | 1647f91 | | pass |
| Accuracy | `make accuracy` | 1647f91 | | PASS, 99.41%, and the flipped truth of its self-test fails as it must |
| Gate-level smoke bench | `make gate-smoke` | 1647f91 | 903 s simulation | PASS, 12 checks |
| Gate-level frames | `make gate-frames` | 1647f91 | 1,587 s simulation | PASS, 36 checks, 19.070 ms simulated |
| Line coverage | `make coverage JOBS=6` | 41bc68e | 1,137 s | 97.7% of rtl/ (3,054 of 3,127 lines) against 90%, 29 scenarios pass |
| CI | `env HOME= ./.ci/run` | 75c1b58 | 16.9 min | 18 of 18 stages |
| CI | `env HOME= ./.ci/run` | f3b12d7 | 11.5 min | 18 of 18 stages, 29 top-level scenarios, no known failure |

Between 37ca590 and f3b12d7 the top-level testbench gained the scenarios core_reset_trigger, locked_gap and late_trigger, the sink's handling of a cut blank line and the trigger bound of 50 us under search traffic. The full-size scenarios were not run again on that testbench. Their frames have no cut blank line and no capture that ends while a search runs, so by our reading the new rules do not change their checks.

`make -j full` was not run as one command. The stages above are its stages, run separately.
