Out-of-context runs of the shared units
=======================================

Each unit on the paths between the search tiles is placed and routed alone, with nextpnr-ecp5 on the 85k part, CABGA381, speed 8, `--out-of-context --placer static`, and every clock constrained about a third above its own frequency. The full device takes part of that margin back in longer routes, so a unit that only just meets its own clock here will miss it at full size. The search tile has its own record (synth/ooc/search_tile.md).

| Unit | Script | Clock, target | Fmax | Worst path |
|---|---|---|---|---|
| Shared core logic (sequencer, census, streams, vector buffers, flow writer; tiles replaced by a stub) | `core_top.sh units` | core_clk, 120 MHz | 128.11 MHz (d91c4db) | flow writer segment RAM output through the tile select into the skid register (7.81 ns, 2.81 ns of it routing) |
| Memory unit, controller and six ports | `mem_top.sh` | mem_clk, 177.8 MHz | 189.4 MHz (75153ee) | flow port stream RAM output into its read register (5.28 ns) |
| Capture and pyramid builder | `capture.sh` | cam_clk, 64 MHz | 93.72 MHz | line buffer RAM output through the 2x2 mean into the shift register (10.67 ns) |
| Output unit | `out_top.sh` | out_clk, 64 MHz | 108.89 MHz | result buffer RAM output through the tile select into the read entry (9.18 ns) |
| Control unit | `ctrl_top.sh` | ctrl_clk, 67 MHz | 160.33 MHz | SPI address through the register read mux into the read shift register (6.24 ns) |

Figures of commit 3829575 with the trigger buffer stages of the following commit, run side by side on a loaded machine, except the two marked 30bd8cd (last paragraph). At 3829575 the shared core logic reached 126.58 MHz, limited by the flow writer segment RAM output through the tile select into the skid register (7.90 ns), and the memory unit 185.3 MHz. The core units' figure comes from the last of three runs:

| Run | Change | Fmax core_clk (units) | Worst path |
|---|---|---|---|
| 1 | registered trigger (b7bd0d4) | 68.12 MHz | trigger frame register through `mod3(frame - 1)` (a 16-bit subtractor, the chunk sum and the remainder) into `reference_buffer` |
| 2 | buffer numbers one register stage ahead | 71.79 MHz | the same arithmetic, now between the two new registers (13.93 ns) |
| 3 | nibble remainders, then their sum, in two stages; the reference buffer taken as (n + 2) mod 3 | 126.58 MHz | flow writer segment RAM, see above |

Before the registered trigger the frame number was an input of the sequencer straight from the crossing, so no out-of-context run timed this arithmetic; at full size it showed as the 13.9 ns trigger crossing path (runs/pnr-5.md). Taking the reference buffer as (n + 2) mod 3 also corrects frame 0 after the counter wrap, whose reference 65531 lies in buffer 2, where `mod3(16'(0 - 1))` gave buffer 0.

The memory unit's arbiter chooses by a prefix OR over one-hot registers, and takes its port number and its next above-last mask from the request vectors beside the grant, so a block RAM output limits the unit. Its own worst input is 4.55 ns.

Commit 30bd8cd (per-port reset copies in the memory unit, the census broadcast valid from registers, the tiles' result credit from their own level copy, the stream stage's data enables) was run again beside eight place and route jobs: the shared core logic reaches 123.59 MHz against 120, limited by the flow writer's overrun flag (8.09 ns, 5.95 ns of it routing), and the memory unit 183.8 MHz against 177.8, still limited by the flow port stream RAM's clock-to-out (5.44 ns). The capture, output and control units were not run again, since their RTL did not change.

Commit 75153ee (the arbiter's port number and above-last mask taken beside the grant) gives the memory unit 189.4 MHz, and commit d91c4db (a register stage after each seed unpacker) gives the shared core logic 128.11 MHz, both on a machine that was running place and route beside them. Both rows of the table come from these runs.
