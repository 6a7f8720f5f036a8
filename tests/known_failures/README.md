# Known-failures gate cases

Each folder is one case for scripts/known_failures.py. The runner (`run.sh`, or `make known-failures-test`) starts the gate on the case's own list with a stand-in command, `sh -c 'cat output.txt; exit N'`, and compares the gate's exit status and its own lines with the expectation. It needs no simulator and takes a few seconds.

| File | Content |
| --- | --- |
| `output.txt` | what the stand-in command prints, in the form of `make -C tb/top ci` or `make -f tb/cam/Makefile` |
| `known_failures.txt` | the list given to the gate, with the header of tests/known_failures.txt |
| `logs/VARIANT/NAME.txt` | the log of top-level scenario NAME, read by the gate as `NAME.log` |
| `expect` | one setting a line, below |

| Setting | Meaning |
| --- | --- |
| `status N` | exit status of the stand-in command |
| `unit NAME` | runs the gate with `--unit NAME` |
| `gate pass` or `gate fail` | expected result of the gate |
| `line REGEX` | a line that the gate itself prints must match (extended regular expression) |
| `absent REGEX` | no line that the gate itself prints may match |

A top-level case is always run with `--logs` on a folder of its own under build/known-failures-test, empty when the case has no logs, so the logs of an earlier simulation in build/top-tb are never read. The gate's own lines are those after its echo of the command output, and every case needs the closing count line (`N passed, M failed`) among them. A case fails when a file or a setting is missing, when a pattern cannot be searched, or when the gate raises an exception, exits with a status above 1 or runs longer than 60 s. The runner fails when the gate script is missing or no case is found.

## Outputs

The top-level outputs are edited from a run of the 23 short scenarios of release 1.0 (`make -C tb/top ci JOBS=3`), in which pll_core_loss fails the 9 checks of design review rows R40 and R41. The pll_core_loss logs are that run's log, edited for each case. The make level is that of `make ci`, and the source folder `/work/flowcop` stands for the clone.

A scenario stopped without its result line shows the last five lines of its log, as the scenario rule of tb/top/Makefile prints them. These lines depend on how the run stopped:

| Stop | Exit status in the log | Last lines |
| --- | --- | --- |
| RTL `$error` (Verilator 5.046 with `--assert`) | 1 | `%Error: ... Assertion failed`, `Verilog $stop`, `Aborting...` |
| exception in the C++ testbench | 134 | `terminate called after throwing ...` |
| wall time limit (`timeout`) | 124 | the last lines written before the kill |

Note that an RTL `$error` ends the simulator with exit status 1, the same status as a scenario with failed checks. The crash case stops within the first five lines of its log, so its output also holds the scenario's opening line (`scenario top_soft_mem: 6 camera frames ...`), which is not a result line.

## Lists

Every list holds the whole FAIL lines of its case's own log or output, written as the header of tests/known_failures.txt gives them, so an entry takes its check only while the line is unchanged. The two release-list cases are the exception. They keep the list of release 1.0 as it was released, and the gate rejects it because it names pll_core_loss without its checks.

When a case has a listed failure and one more fault, its `line` and `absent` settings also require that the listed checks were taken (a `known failure:` line, or `1 of them known issues` for a unit testbench) and that no listed line is reported as unexpected. A stale list, which fails the gate on every check, therefore does not pass such a case.

The newer cases are edited in the same way. listed_line_one_more_register, listed_line_one_more_event and unit_line_one_more_value change one listed line, closing_count_disagrees changes the two count lines of the summary, and unit_check_without_colon adds one check line of cam_tb. The testbenches print single blanks, so the blank runs of listed_blank_runs and unit_blank_runs are added to their lines.

## Cases

| Case | Run | Gate |
| --- | --- | --- |
| assertion_stop_listed | nominal stops on the search-port assertion of flow_top, pll_core_loss fails as listed | fail |
| assertion_stop_release_list | the same run with the list of release 1.0, which names pll_core_loss without its checks | fail |
| crash_with_listed_accepted | soft_mem throws at its start, pll_core_loss fails as listed | fail |
| timeout_unlisted | return_phase_settle is killed at the wall time limit, nothing is listed | fail |
| pass_then_crash | soft_out prints its PASS line and ends with exit status 139, pll_core_loss fails as listed | fail |
| run_cut_short | the command is killed (exit status 143) with two scenarios running and no summary | fail |
| exit_status_unexplained | every scenario passes and the command ends with exit status 2 | fail |
| listed_one_more_check | pll_core_loss fails its 9 listed checks and IRQ bit 9 | fail |
| one_more_check_release_list | the same run with the list of release 1.0 | fail |
| listed_check_taken_twice | the IRQ_STATUS check of pll_core_loss fails twice, and its entry is listed once | fail |
| listed_checks_not_printed | pll_core_loss counts 10 failed checks, and its log shows the 9 listed ones | fail |
| listed_crash_after_result | pll_core_loss fails as listed and ends with exit status 139 | fail |
| listed_log_missing | pll_core_loss fails as listed and its log is missing | fail |
| listed_log_other_run | the log of pll_core_loss holds the result line of another run (54 checks) | fail |
| listed_exactly | pll_core_loss fails exactly its listed checks | pass |
| listed_now_passes | every scenario passes while pll_core_loss is listed | pass |
| clean_run | every scenario passes, the list holds only the cam_tb check | pass |
| empty_list_clean | every scenario passes, the list file is empty | pass |
| unit_listed_exactly | cam_tb fails only the listed check | pass |
| unit_one_more_check | cam_tb fails the listed check and one more | fail |
| unit_second_check_same_name | cam_tb fails both checks named "soft cam reset" (FRAMES_ABORTED and ABORT_CAUSE), and only the ABORT_CAUSE line is listed | fail |
| listed_line_one_more_register | the listed register line after the frame at 20.344 ms ends with a second wrong register (`; TEXTURED_COUNT 87302, expected 87508`) | fail |
| listed_line_one_more_event | the listed interrupt events line also shows camera_lost, seen and not expected | fail |
| unit_line_one_more_value | the listed cam_tb line reads ABORT_CAUSE 0x30 instead of 0x20 | fail |
| closing_count_disagrees | pll_core_loss fails as listed, and the closing line gives 21 passed, 2 failed against 22 and 1 in the rows | fail |
| listed_prefix_entry | the interrupt events entry of pll_core_loss is in the old form, the line up to its first colon | fail |
| unit_prefix_entry | the cam_tb entry is in the old form, the check name before the colon | fail |
| listed_blank_runs | the listed IRQ bit 5 line of pll_core_loss has extra blanks at its start, inside and at its end | pass |
| unit_blank_runs | the listed cam_tb line has extra blanks at its start, inside and at its end | pass |
| unit_check_without_colon | cam_tb also fails "frame counter kept through the soft reset", a check line without a colon | fail |
| unit_crash | cam_tb stops on a segmentation fault after the listed check, without its count line | fail |

A listed check that passes is reported by the gate with a request to remove it from the list, and does not fail the gate, as the header of tests/known_failures.txt says.

Note that a listed check whose line now carries other values is reported in the same way, beside the unexpected failure of its new line, because its entry took no failed check.
