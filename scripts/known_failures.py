#!/usr/bin/env python3

import re
import subprocess
import sys
from pathlib import Path

STARTED = re.compile(r"^running (\S+) \((\S+)\)$")
RESULT = re.compile(r"^scenario (\S+): (PASS|FAIL)\b")
COUNTS = re.compile(r"\((\d+) checks, (\d+) failed\b")
ROW = re.compile(r"^(\S+) +(PASS|FAIL)  (?:exit status (\d+), wall time \d+ s)?")
TOTAL = re.compile(r"^(\d+) passed, (\d+) failed$")
CHECK_FAIL = re.compile(r"^FAIL (.*\S)")
BLANKS = re.compile(r"\s+")
LOGS = Path(__file__).resolve().parent.parent / "build" / "top-tb" / "run"

USAGE = """usage: known_failures.py LIST [--unit NAME | --logs DIR] -- COMMAND ...

COMMAND is run, and the gate passes only when every failure that it shows is
listed in LIST.

Without --unit, COMMAND is the ci target of tb/top. Every scenario that it
starts (running NAME (VARIANT)) must print its result line and have its row
in the summary table, and the closing line N passed, M failed must agree
with those rows. A listed scenario that fails is accepted only when it ended
with exit status 1 and its log DIR/VARIANT/NAME.log holds its listed checks
and as many FAIL lines as its result line counts. DIR is build/top-tb/run of
this repository unless given.

With --unit NAME, COMMAND runs the unit testbench NAME, which must end with
N passed, M failed and print M FAIL lines.

In both modes a failed check is named by the text of its FAIL line after
"FAIL ", trimmed, with every run of blanks written as one underscore. An entry
TESTBENCH:CHECK takes a failed check only when CHECK equals that whole name,
and it takes exactly one. A failed check that is not listed fails the gate,
and so does a listed check that fails more than once. A listed check that
passes is reported and does not fail the gate. A nonzero exit status of
COMMAND fails the gate unless it comes with accepted failures and nothing
else."""


def check_name(text):
    return BLANKS.sub("_", text.strip())


def read_known(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            name, _, reason = text.partition(" ")
            owner, _, check = name.partition(":")
            if not owner or not check:
                raise ValueError(f"{path}:{number}: {name} names no check, an entry is TESTBENCH:CHECK")
            if not reason.strip():
                raise ValueError(f"{path}:{number}: a known failure needs a reason")
            if name in known:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            known[name] = reason.strip()
    return known


def main():
    arguments = sys.argv[1:]
    options = {}
    while len(arguments) >= 3 and arguments[1] in ("--unit", "--logs") and arguments[1] not in options:
        options[arguments[1]] = arguments[2]
        del arguments[1:3]
    if len(arguments) < 3 or arguments[1] != "--" or len(options) > 1:
        sys.exit(USAGE)
    list_path = arguments[0]

    try:
        known = read_known(list_path)
        process = subprocess.run(arguments[2:], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 errors="replace")
    except (OSError, ValueError) as error:
        print(f"known failures: {error}")
        print("0 passed, 1 failed")
        return 1
    lines = process.stdout.splitlines()
    for line in lines:
        print(line)

    if "--unit" in options:
        passed, failed, accepted, misses = unit_checks(options["--unit"], known, lines, list_path)
    else:
        logs = Path(options.get("--logs", LOGS))
        passed, failed, accepted, misses = scenario_checks(known, lines, logs, list_path)

    if process.returncode != 0 and not accepted and not misses:
        misses.append("known failures: the command failed and no listed failure explains it")
        failed += 1
    for miss in misses:
        print(miss)
    print(f"the command ended with exit status {process.returncode}")
    print(f"{passed} passed, {failed} failed, {len(accepted)} of them known issues")
    return 1 if misses else 0


# TOP-LEVEL SCENARIOS
# A scenario is named NAME in its run line and its row of the summary table, and top_NAME in
# its result line and in the list.
def scenario_checks(known, lines, logs, list_path):
    started, results, rows, total = {}, {}, {}, None
    for line in lines:
        match = STARTED.match(line)
        if match:
            started[match.group(1)] = match.group(2)
        match = RESULT.match(line)
        if match:
            results.setdefault(match.group(1).removeprefix("top_"), []).append(line)
        match = ROW.match(line)
        if match:
            rows[match.group(1)] = (match.group(2), match.group(3) or "unknown")
        match = TOTAL.match(line.strip())
        if match:
            total = (int(match.group(1)), int(match.group(2)))

    names = list(started) + [name for name in results if name not in started]
    passed, accepted, misses = [], [], []
    for name in names:
        scenario = f"top_{name}"
        listed = {entry.partition(":")[2]: entry for entry in known if entry.startswith(scenario + ":")}
        verdict, exit_status = rows.get(name, (None, "unknown"))

        if name not in results:
            misses.append(f"{scenario}: started and printed no result line, exit status {exit_status}")
            continue
        if len(results[name]) > 1:
            misses.append(f"{scenario}: printed {len(results[name])} result lines")
            continue
        if verdict is None:
            misses.append(f"{scenario}: no row in the summary table")
            continue

        result = results[name][0]
        if RESULT.match(result).group(2) == "PASS":
            if verdict == "PASS" and exit_status == "0":
                passed.append(name)
            else:
                misses.append(f"{scenario}: passed its checks and ended with exit status {exit_status}")
            for entry in sorted(listed.values()):
                print(f"listed as failing but passed: {entry}, remove it from {list_path}")
            continue
        if not listed:
            counts = COUNTS.search(result)
            detail = f", {counts.group(2)} of {counts.group(1)} checks" if counts else ""
            misses.append(f"unexpected failure: {scenario}{detail}")
            continue
        if exit_status != "1":
            misses.append(f"{scenario}: failed with exit status {exit_status}, a listed failure ends with 1")
            continue

        log_path = logs / started.get(name, "unknown") / f"{name}.log"
        found = listed_scenario(scenario, result, log_path, listed, known, list_path)
        if found:
            misses += found
        else:
            accepted.append(name)

    failed = len(names) - len(passed)
    if not names:
        misses.append("known failures: the command started no scenario")
        failed += 1
    if total is None:
        misses.append("known failures: no closing line N passed, M failed")
        failed += 1
    elif total != (len(passed), len(names) - len(passed)):
        misses.append(f"known failures: the closing line gives {total[0]} passed and {total[1]} failed, "
                      f"the result lines and rows {len(passed)} and {len(names) - len(passed)}")
        failed += 1
    return len(passed), failed, accepted, misses


# Failed checks of a listed scenario
def listed_scenario(scenario, result, log_path, listed, known, list_path):
    try:
        log = log_path.read_text(errors="replace").splitlines()
    except OSError as error:
        return [f"{scenario}: cannot read its log {log_path} ({error.strerror})"]
    if result not in log:
        return [f"{scenario}: its log {log_path} holds no result line of this run"]
    failed = [match.group(1) for line in log[:log.index(result)] if (match := CHECK_FAIL.match(line))]

    misses, taken = [], {check: [] for check in listed}
    for text in failed:
        if check_name(text) in taken:
            taken[check_name(text)].append(text)
        else:
            misses.append(f"unexpected failure: {scenario}: FAIL {text}")
    for check, texts in taken.items():
        if len(texts) > 1:
            misses.append(f"{listed[check]} is listed once and took {len(texts)} failed checks")

    counts = COUNTS.search(result)
    if counts is None or int(counts.group(2)) != len(failed):
        counted = counts.group(2) if counts else "no"
        misses.append(f"{scenario}: counted {counted} failed checks and its log shows {len(failed)} FAIL lines")
    for check in sorted(check for check, texts in taken.items() if not texts):
        print(f"listed line not seen: {listed[check]}, its check passed or failed with another line, "
              f"remove or correct it in {list_path}")
    if not misses:
        for check in sorted(check for check, texts in taken.items() if texts):
            print(f"known failure: {listed[check]} ({known[listed[check]]})")
    return misses


# UNIT TESTBENCHES
def unit_checks(unit, known, lines, list_path):
    failed, total = [], None
    for line in lines:
        match = CHECK_FAIL.match(line)
        if match:
            failed.append(f"{unit}:{check_name(match.group(1))}")
        match = TOTAL.match(line.strip())
        if match:
            total = (int(match.group(1)), int(match.group(2)))

    if total is None:
        return 0, 1, [], [f"known failures: {unit} printed no closing line N passed, M failed"]
    accepted = [name for name in failed if name in known]
    misses = [f"unexpected failure: {name}" for name in failed if name not in known]
    misses += [f"{name} is listed once and took {accepted.count(name)} failed checks"
               for name in sorted(set(accepted)) if accepted.count(name) > 1]
    if total[1] != len(failed):
        misses.append(f"{unit}: counted {total[1]} failed checks and printed {len(failed)} FAIL lines")
    for name in sorted(name for name in known if name.startswith(unit + ":") and name not in failed):
        print(f"listed line not seen: {name}, its check passed or failed with another line, "
              f"remove or correct it in {list_path}")
    if not misses:
        for name in sorted(set(accepted)):
            print(f"known failure: {name} ({known[name]})")
    return total[0], total[1], sorted(set(accepted)), misses


if __name__ == "__main__":
    sys.exit(main())
