# Four faults of the sequencer, the core resets and the flow writer

Each fault was first shown by a directed test on the RTL of commit 4069283, then fixed at its cause. The tests are in the core testbench (`make core-tb`, or `build/core/tb/lines40/core_tb --directed` for the directed cases alone), the core four-state run (`make -C tb/core four-state`, part of `make core-tb`) and the search-port reset bench of the memory unit (`make -C tb/mem port-reset`, part of `make mem-tb`). The tests are commits b73e730 and e061569, and the fixes are e4e4c3b, 1573b29 and bb8d010. The same tests failed in the same way on the RTL of commits 93ffeda, 3829575, 09d11c1 and 5220443, on which the branch stood before.

## Trigger in the last cycle of the port wait

With no search pending, a trigger in the cycle that ended WAIT_PORTS set `pending` while the state went to IDLE, and IDLE never looked at `pending`. With a search pending, the same trigger started the search but left `pending` set. Either way `search_busy` stayed high. That cycle now starts the search when the trigger or the pending search is eligible, and clears `pending`.

The test holds every ready term of the ports low after a reset or an abort, forces them high in one cycle and places the trigger so that the sequencer sees it one cycle before, in, or one cycle after the last cycle of the wait. It checks the placement from the sequencer's state and then the whole search against the model.

```
FAIL frame 5 (trigger +0 cycles from the end of the port wait) search ends: still busy after 1240000 cycles
FAIL frame 13 (pending frame superseded +0 cycles from the end of the port wait) search ends: still busy after 1240000 cycles
```

## Unknown unit reset

`unit_rst` of core_top and the tiles' copies `tile_rst` had neither a reset nor an initial value. At the first clock edge of a four-state run the units saw an unknown reset, and the descriptor numbers, which run on across resets, loaded an unknown and kept it. Both registers now start at 1. The run elaborates core_top with Yosys as the whole-design four-state run does, with stand-in tiles that send a zero result for every pixel of their stripe, and checks every control output after reset and every descriptor field and write number while its valid is high.

```
FAIL reference descriptor unknown in cycle 153, 133 cycles after reset
FAIL control outputs unknown in cycle 154, 134 cycles after reset
FAIL current descriptor unknown in cycle 155, 135 cycles after reset
FAIL flow descriptor unknown in cycle 481, 461 cycles after reset
FAIL flow write word unknown in cycle 484, 464 cycles after reset
core four-state: FAIL, 5 failures
```

The first version of the run used the random stand-in tile of the out-of-context runs. It folds its unknown read data into its busy flag, so the run also failed after the fix, and we replaced it.

## Triggers and mem resets inside a search-port reset

mem_top had one core reset input, which flow_top drove with the search-port reset (the core reset or an aborted search). The five search ports, the trigger crossing and the synchronizer of the mem reset flag all took it. A trigger that ended in or just before a search-port reset was dropped by the crossing, and the flag rose with every search-port reset, which is why the sequencer masked it in ABORT and the 8 cycles after. A mem reset inside those 24 cycles was then missed and the pending search ran on lost SDRAM contents. mem_top now has `core_port_rst` for the ports, and the crossing and the flag keep the core reset alone, so the sequencer reads the flag in every state.

```
FAIL trigger that ends in a search-port reset reaches core (frame 0, last core trigger 65535)
FAIL trigger in flight 0 core cycles before a search-port reset reaches core (frame 1, last core trigger 65535)
FAIL trigger in flight 1 core cycles before a search-port reset reaches core (frame 2, last core trigger 65535)
FAIL trigger in flight 2 core cycles before a search-port reset reaches core (frame 3, last core trigger 65535)
FAIL mem reset flag stays low through search-port resets (303 cycles high)
FAIL frame 18 is not searched (mem reset 2 cycles into the search-port reset): search_busy 1, 1 level starts
FAIL frame 19 is not searched (mem reset in the search-port reset cleared reference valid): search_busy 1, 1 level starts
```

The core testbench models the flag as mem_top makes it, so its model changed with the fix from an echo of every port reset to an echo of the core reset.

## Flow write overrun

A flow port stalled for about two tile rows let a row's first group overwrite a packer half the port had not taken. The lost segment kept the pass from finishing, so the search stayed busy until the next trigger, and only an assertion reported it. The writer now flags the overrun at that group, sends no further segment and finishes the pass when the issued segments are done. The sequencer leaves flow complete clear and aborts the search in level 2 or 1. The pulse is counted in FLOW_WRITE_OVERRUNS and raises IRQ_STATUS bit 8. The test stalls `flow_wr_ready` for 20,000 cycles from the first level-0 result and for 15,000 cycles in level 1.

```
FAIL frame 25 (flow port stalled in level 0) search ends: still busy after 1240000 cycles
FAIL frame 27 search aborted by a flow write overrun in level 1: search_busy 1, 0 abort pulses
FAIL no RTL assertion fired
```

A first version of the level-0 stall began 1,000 cycles into the level, during the band prefill, and overran nothing. Its follow-up frame then failed for the wrong reason, because the test expected dropped temporal seeds. The stall now starts at the first level-0 result.

## Results

| Run | Before (RTL 4069283) | After (RTL 4ea0c32) |
|---|---|---|
| Core directed cases (`--directed`, seed 1) | 87 passed, 9 failed | 119 passed, 0 failed |
| `make core-tb` | | 197 passed, 0 failed |
| Core four-state run | FAIL, 5 failures | PASS, 4,128 cycles after reset |
| `make -C tb/mem port-reset` | 5 passed, 5 failed | 10 passed, 0 failed |
| `make mem-tb` (self-tests and the unit bench) | | 23 and 17 passed, 0 failed |
| `make ctrl-tb` | | 363 passed, 0 failed |
| `make lint` | | 0 failures |
| `make top-tb-ci` (ten short scenarios, JOBS=2) | | 10 passed, 0 failed, 26 min |
| `make pack` | | packs, 69,013 TRELLIS_COMB (82%), 47,486 TRELLIS_FF, 193 DP16KD |
| `make four-state` (whole design) | | PASS, no X or Z on 15 control outputs, no core descriptor number left at X |
| Planted fault 3 (`scripts/mutants.py run 3`, registers.sv line 143) | | caught by ctrl-tb |

```
PASS frame 25 flow write overrun in level 0 flagged once
frame 25 (flow port stalled in level 0) took 71024 cycles (L2 11562, L1 34660, L0 116983)
PASS frame 27 flow write overrun in level 1 flagged once
PASS frame 27 search aborted by a flow write overrun in level 1
core four-state: PASS, no X or Z on the control outputs in 4128 cycles after reset
```

## Not checked

- The directed cases ran with seed 1 only, and the commits between the tests and the last fix were not run one by one.
- The pack figures were not compared with a pack of commit 4069283 made on this machine.
- No top-level scenario places a trigger or a mem reset inside a search-port reset or stalls the SDRAM long enough for an overrun.
- The check "mem reset inside a search-port reset raises the flag" of tb/mem also passes on the old RTL, where the flag was high through every port reset.
- The changed sequencer and the new overrun term were not placed and routed, so their effect on the core clock, already short of 90 MHz, is unknown.
