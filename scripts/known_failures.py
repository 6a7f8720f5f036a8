#!/usr/bin/env python3
"""Run a test command and accept exactly the failures listed as known issues."""

import re
import subprocess
import sys

RESULT = re.compile(r"^scenario (\S+): (PASS|FAIL)\b")


def read_known(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            name, _, reason = text.partition(" ")
            if not reason.strip():
                raise ValueError(f"{path}:{number}: a known failure needs a reason")
            known[name] = reason.strip()
    return known


def main():
    if len(sys.argv) < 3 or sys.argv[2] != "--":
        sys.exit("usage: known_failures.py LIST -- COMMAND ...")
    try:
        known = read_known(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"known failures: {error}")
        return 1

    process = subprocess.run(sys.argv[3:], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    results = {}
    for line in process.stdout.split("\n"):
        print(line)
        match = RESULT.match(line)
        if match:
            results[match.group(1)] = match.group(2)

    if not results:
        print("known failures: the command reported no scenario")
        print("0 passed, 1 failed")
        return 1

    unexpected = [name for name, status in results.items() if status == "FAIL" and name not in known]
    accepted = [name for name, status in results.items() if status == "FAIL" and name in known]
    fixed = [name for name, status in results.items() if status == "PASS" and name in known]
    passed = [name for name, status in results.items() if status == "PASS"]

    for name in accepted:
        print(f"known failure: {name} ({known[name]})")
    for name in fixed:
        print(f"listed as failing but passed: {name}, remove it from {sys.argv[1]}")
    for name in unexpected:
        print(f"unexpected failure: {name}")
    if process.returncode != 0 and not accepted and not unexpected:
        print(f"the command failed with exit status {process.returncode} and no failing scenario")
        unexpected.append("exit status")

    print(f"{len(passed)} passed, {len(accepted) + len(unexpected)} failed, {len(accepted)} of them known issues")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
