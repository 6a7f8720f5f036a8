#!/usr/bin/env python3
"""Fail on every Verilator lint warning in rtl/ except the waived classes below."""

import re
import sys

# Each waived class with its reason. Everything else in rtl/ fails the check.
WAIVED = {
    "UNUSEDSIGNAL": "fields of shared buses and status words that a unit does not read",
    "UNUSEDPARAM": "geometry constants kept next to the ones in use",
    "PINCONNECTEMPTY": "trace ports of the tiles and unused status outputs are left open on purpose",
    "DECLFILENAME": "small helper modules share a file with their user",
    "SYMRSVDWORD": "a port name that is a C++ word is harmless in SystemVerilog",
    "PROCASSINIT": "registers carry their reset value in the declaration as the power-up state",
    "SYNCASYNCNET": "domain resets are released synchronously by reset_gen and then also clear the FIFO pointers asynchronously",
}

LINE = re.compile(r"^%Warning-([A-Z0-9_]+): ([^:]+):(\d+):(\d+): (.*)$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_lint.py VERILATOR_LOG")
    try:
        with open(sys.argv[1]) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        print(f"lint: cannot read {sys.argv[1]} ({error})")
        return 1

    failures = []
    waived = {}
    for line in lines:
        if line.startswith("%Error"):
            failures.append(line)
            continue
        if not line.startswith("%Warning"):
            continue
        match = LINE.match(line)
        if not match:
            failures.append(f"unparsed warning: {line}")
            continue
        kind, path = match.group(1), match.group(2)
        if not path.startswith("rtl/"):
            continue
        if kind in WAIVED:
            waived[kind] = waived.get(kind, 0) + 1
        else:
            failures.append(line)

    for kind, count in sorted(waived.items()):
        print(f"waived {kind}: {count} ({WAIVED[kind]})")
    for line in failures:
        print(line)
    print(f"lint: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
