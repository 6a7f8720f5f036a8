# The known-failure gate

scripts/known_failures.py decides whether a CI stage with failed tests passes. In release 1.0 it keyed each top-level scenario on its result line, and a scenario that printed none (an RTL $error, a crash, a timeout) was simply missing. The only guard was the check that the command failed with no failing scenario, which never fired while pll_core_loss was accepted, and that listing waived all 55 checks of the scenario where 9 failed.

The gate was rebuilt in two steps (8b673bf, then d2e8128):

- Every scenario the run starts must print its result line and have its row in the summary table, and the closing count must agree with the rows.
- A nonzero exit status passes only when every failure is listed and seen exactly as listed.
- A listed scenario is waived only for its listed checks, read from the scenario's log because `make -C tb/top ci` prints only the result lines.
- An entry takes a failed check only when it equals the check's whole FAIL line, trimmed, with runs of blanks written as one underscore.

The second step closed a weakness that the cases of the first found: an entry matched only the start of a line, so a new fault printed on a listed line (a second wrong register, an unexpected interrupt) left the gate at exit 0.

| Case of tests/known_failures | Release 1.0 gate | Gate of 8eaa730 |
|---|---|---|
| nominal stops on an RTL assertion before its result line, pll_core_loss fails as listed | passes (exit 0) | fails |
| pll_core_loss fails one check more than its list | passes | fails |
| a new fault on a listed top-level or unit line | passes | fails |
| a crash with no result line beside an accepted failure | passes | fails |
| a closing count that disagrees with the summary rows | fails | fails |
| a clean run, an empty list, only the listed checks failing | passes | passes |

`make known-failures-test` runs 31 cases in about 5 s in CI. On the release script 19 of them fail, most on the option --logs that it lacks. Eight faults planted one at a time in copies of the gate are each caught by at least one case, "closing count not checked" only by closing_count_disagrees.

The real output of `make -C tb/top ci` at the release RTL went through the new gate with pll_core_loss listed by its 9 checks and passed, and a run with soft_cam's simulator killed by SIGSEGV failed on its missing result line where the release script passed it. On the mended RTL pll_core_loss and the capture testbench pass, so tests/known_failures.txt holds no entry.

Two points are left as they are. An RTL $error under Verilator 5.046 exits with status 1, the same as a scenario with failed checks, so the gate tells them apart only by the result line. Whole-line entries carry run values (times, counts), so an entry goes stale when the timing of the design changes, and the gate then fails rather than passes.
