# Known-failures gate cases

Each folder is one case for scripts/known_failures.py. The runner (`run.sh`, or `make known-failures-test`) starts the gate on the case's own list with a stand-in command, `sh -c 'cat output.txt; exit N'`, and compares the gate's exit status and its own lines with the expectation. It needs no simulator and takes about a second.

| File | Content |
| --- | --- |
| `output.txt` | what the stand-in command prints, taken from `make -C tb/top ci` or `make -f tb/cam/Makefile` |
| `known_failures.txt` | the list given to the gate |
| `expect` | one setting a line, below |

| Setting | Meaning |
| --- | --- |
| `status N` | exit status of the stand-in command |
| `unit NAME` | runs the gate with `--unit NAME` |
| `gate pass` or `gate fail` | expected result of the gate |
| `line REGEX` | a line that the gate itself prints must match (extended regular expression) |
| `no REGEX` | no line that the gate itself prints may match |

The gate's own lines are those after its echo of the command output. Every case also needs the closing count line (`N passed, M failed`). A case fails when a file or a setting is missing, when the gate raises an exception, exits with a status above 1 or runs longer than 60 s, and the runner fails when the gate script is missing or no case is found.

## Outputs

The top-level outputs are those of a run of the 23 short scenarios of release 1.0 (`make -C tb/top ci JOBS=3`), in which pll_core_loss fails its 9 checks of design review rows R40 and R41. Each case edits that run. The failing checks of a top-level scenario are shown as the testbench writes them to its log (`FAIL` and the message), before the result line of the scenario. The make level is that of `make ci`, and the source folder `/work/flowcop` stands for the clone.

A scenario stopped without its result line shows the last five lines of its log, as the scenario rule of tb/top/Makefile prints them. The lines below are what each kind of stop leaves there.

| Stop | Exit status in the log | Last lines |
| --- | --- | --- |
| RTL `$error` (Verilator with `--assert`) | 1 | `%Error: ... Assertion failed`, `Verilog $stop`, `Aborting...` |
| exception in the C++ testbench | 134 | `terminate called after throwing ...` |
| wall time limit (`timeout`) | 124 | the last lines written before the kill |

The crash case stops within the first five lines of its log, so its output also holds the scenario's opening line (`scenario top_soft_mem: 6 camera frames ...`), which is not a result line.

## Cases

| Case | Run | Gate |
| --- | --- | --- |
| assertion_stop_listed | nominal stops on the search-port assertion of flow_top, pll_core_loss fails as listed | fail |
| assertion_stop_release_list | the same run with the list of release 1.0, which names pll_core_loss without its checks | fail |
| listed_one_more_check | pll_core_loss fails its 9 listed checks and IRQ bit 9 | fail |
| one_more_check_release_list | the same run with the list of release 1.0 | fail |
| timeout_unlisted | return_phase_settle is killed at the wall time limit, nothing is listed | fail |
| crash_with_listed_accepted | soft_mem throws at its start, pll_core_loss fails as listed | fail |
| clean_run | every scenario passes, the list holds only the cam_tb check | pass |
| listed_exactly | pll_core_loss fails exactly its listed checks | pass |
| listed_now_passes | every scenario passes while pll_core_loss is listed | pass |
| empty_list_clean | every scenario passes, the list file is empty | pass |
| unit_listed_exactly | cam_tb fails only the listed check | pass |
| unit_one_more_check | cam_tb fails the listed check and one more | fail |
| unit_second_check_same_name | cam_tb fails both checks named "soft cam reset" (FRAMES_ABORTED and ABORT_CAUSE), and only the second is the listed fault | fail |
| unit_crash | cam_tb stops on a segmentation fault after the listed check, without its count line | fail |

A listed failure that passes is reported by the gate with a request to remove it from the list, and does not fail the gate.
