# Place and route with timing-driven routing: core within 0.3% of its clock

Runs of this record, all on the 85k part, CABGA381, speed grade 8, with every clock constrained at the specification's frequency and no allow option:

| Run | Netlist | Flow |
|---|---|---|
| K1 to K4 | 09d11c1 | `make -j4 pnr`: static placement with the floorplan, seeds 1 to 4, then router1 with the five clocks given back before routing |
| L1, L2 | 634a0d4 | the same flow on seeds 1 and 2 (`make BUILD=... PNR_SEEDS="1 2" pnr`) |

## What changed since runs/pnr-5.md

The routed seeds of f477c35 (H1, H2) lost core_clk on paths from the core reset register through the memory unit's crossings, whose ready and valid outputs held the reset as logic, into the sequencer, and mem_clk on 13 LUT levels of arbiter logic. Their routing step had also timed every clock at nextpnr's 12 MHz default. The netlist of K has these changes (commits 3829575 and 09d11c1):

- cdc_handshake drives src_ready and dst_valid from registers.
- mem_top, core_top and the search ports take their resets from register copies of their own (reset_copy), and the tiles' reset and level-start copies follow their sources one cycle late, a single route each.
- The DMA arbiter keeps its choice one-hot, a prefix OR from registers.
- The trigger's pyramid buffer numbers are formed in two register stages, as (n + 2) mod 3 for the reference.
- The routing step runs `--pre-route synth/route_clocks.py`, and `make flow-check` reads the routing log and fails when a clock was timed at any other frequency. That check fails on the routing log of H1 (`core_clk timed at 12.00 MHz while routing, the specification says 90.0`, one line per clock).

Out of context each unit now clears a third above its clock (synth/ooc/units.md): shared core logic 126.58 MHz against 120, memory unit 185.3 MHz against 177.8.

## Results

| Clock | Required MHz | H1 (pnr-5) | K1 (seed 1) | K2 | K3 | K4 |
|---|---|---|---|---|---|---|
| core_clk | 90.00 | 60.84 | 89.75 | 85.30 | 85.56 | 83.13 |
| mem_clk | 133.33 | 126.04 | 135.48 | 150.44 | 151.54 | 137.27 |
| ctrl_clk | 50.00 | 119.85 | 122.22 | 125.28 | 112.20 | 124.75 |
| OSC_48M (out) | 48.00 | 84.93 | 87.67 | 92.28 | 96.49 | 95.99 |
| CAM_PCLK | 48.00 | 72.05 | 78.71 | 85.54 | 85.24 | 82.10 |

MHz from the `Max frequency` lines of each routing log, which `make pnr` also checks against the specification (`flow check: 4 errors`, one core_clk miss per seed). mem_clk, ctrl_clk, out and CAM_PCLK are met on all four seeds. core_clk misses on all four, by 0.03 ns on seed 1.

Router1 took 7,663, 6,327, 7,034 and 7,750 s with the real clocks, on four seeds side by side next to other jobs, and the static placer 1,203 s of annealing on seed 1. Utilization of K1: 68,750 of 83,640 logic cells (82%), 47,339 flip-flops, 193 of 208 block RAMs.

scripts/check_timing.py on all four (`make pnr`): every crossing pair within its bound, the trigger crossing from mem to core now at 3.60 ns against 7.5 (13.9 ns in H1), and hold met in every domain with 0.057 ns to spare after the assumed 0.30 ns skew, with the same uncovered block RAM and output DDR pins as before.

```
mem      core         3.599     7.500       3.599  met     memory.mem_reset_copy.copy_TRELLIS_FF_Q.Q -> memory.reference_port.descriptor_crossing.src_peer_sync.chain_TRELLIS_FF_Q.M
core         74393       95781     +0.057       +0.357  met     output_unit.buffer.g_tile[1].write_entry_TRELLIS_FF_Q_16.M from core.gen_tile[1].u_tile.res_entry_TRELLIS_
crossings: PASS
hold: PASS
```

## What limits core_clk now

On K2 and K3 the core critical path (11.7 ns) is the reference census unit's load control, from `load_state` or `needs_stream` through the step condition, which includes the stream's valid from the reference port FIFO, and the row counters into the load registers. Its logic is 2.0 ns and its routing 9.7 ns, because the cells of this one unit lie between X 27 and X 61 and Y 28 and Y 53, pulled apart by the port FIFO in the memory unit at the top and the four tiles that take its rows:

```
routing  1.76  3.48 Net core.u_census.needs_stream_LUT4_D_Z[1] (41,50) -> (52,35)
routing  1.83  8.91 Net core.u_census.load_row_last_..._PFUMX_C0_Z[1] (36,47) -> (61,39)
routing  2.31 11.40 Net core.u_census.load_row_last_..._LUT4_D_Z[4] (61,39) -> (28,50)
setup    0.29 11.69 Source core.u_census.load_word_TRELLIS_FF_Q_6.LSR
```

The placements of K also led their estimated core paths from the sequencer's `level` register through the abort terms into the 96 level-count registers and into the tiles' gate logic (scripts/placed_paths.py on K1). Commit 634a0d4 addresses the three: each search port stream passes a stream_skid stage whose valid and ready are registers, the level counts are written one cycle after their event, and each tile takes level, temporal use and threshold from copies of its own. Its placement estimates core at 89.05 and 67.46 MHz on seeds 1 and 2 against 64.25 and 57.39 for K, and mem at 110.34 and 115.06 against 88.10 and 101.97.

## Runs L (634a0d4)

Routing of L1 and L2 had not finished when the machine was restarted, which ended both runs. The same netlist with the later fixes was routed as M (runs/pnr-7.md).

## A fault found on the way

The first version of 634a0d4 dropped the reset term from the send enable of cdc_handshake, since its registered ready already falls with the reset. The four-state run (`make four-state`) then failed with 8 of 15 control outputs unknown from 5.4 us. Bisecting by commit (09d11c1 and 4069283 pass, 634a0d4 fails) and by part (only the copy with the reset term restored passes) showed the cause: before a domain's clock starts, the ready register has no value, so the first edge toggled `request` with an unknown enable, and the trigger crossings and the search sequencer stayed unknown. Both registers now start low, which is also their value after configuration.

The placement picture of this run is no longer kept; runs/pnr-11-placement.png shows the placement of the third timing step (run T1 of runs/pnr-11.md).

