#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys


def final_cell_counts(log_text):
    blocks = log_text.split("Printing statistics")
    if len(blocks) < 2:
        raise ValueError("no statistics section in the Yosys log")
    counts = {}
    for line in blocks[-1].splitlines():
        match = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if match and match.group(2)[0].isupper():
            counts.setdefault(match.group(2), int(match.group(1)))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--yosys-log", required=True)
    parser.add_argument("--netlist", required=True, help="Yosys JSON netlist")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--fmax", type=float, required=True, help="MHz")
    parser.add_argument("--memories", type=int, required=True, help="expected inferred memories")
    parser.add_argument("--bram-per-memory", type=int, required=True, help="DP16KD per memory")
    args = parser.parse_args()

    failures = []

    # TIMING
    with open(args.report) as handle:
        report = json.load(handle)
    achieved = report["fmax"][args.clock]["achieved"]
    print(f"Fmax {args.clock}: {achieved:.2f} MHz (target {args.fmax:.0f})")
    if achieved < args.fmax:
        failures.append(f"Fmax {achieved:.2f} MHz below {args.fmax:.0f} MHz")

    for name, use in sorted(report["utilization"].items()):
        if use["used"]:
            print(f"{name}: {use['used']} of {use['available']}")

    for path in report["critical_paths"]:
        if path["from"] != f"posedge {args.clock}" or path["to"] != f"posedge {args.clock}":
            continue
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        print(f"critical path {total:.2f} ns, of which routing {routing:.2f} ns")
        for step in steps:
            if step["type"] != "routing":
                cell = step["to"]["cell"]
                if len(cell) > 72:
                    cell = cell[:72] + "..."
                print(f"  {step['type']:9s} {step['delay']:5.2f}  {cell}.{step['to']['port']}")

    # BLOCK RAM MAPPING
    with open(args.yosys_log) as handle:
        log_text = handle.read()
    mapped = re.findall(r"^mapping memory (\S+) via (\S+)$", log_text, re.MULTILINE)
    for memory, target in mapped:
        if target != "$__PDPW16KD_":
            failures.append(f"memory {memory} mapped to {target}")
    if len(mapped) != args.memories:
        failures.append(f"{len(mapped)} memories mapped to block RAM, expected {args.memories}")

    counts = final_cell_counts(log_text)
    print("cells: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    expected = args.memories * args.bram_per_memory
    if counts.get("DP16KD", 0) != expected:
        failures.append(f"{counts.get('DP16KD', 0)} DP16KD, expected {expected}")
    for name in counts:
        if name.startswith("TRELLIS_DPR") or name.startswith("DPR16X4"):
            failures.append(f"{counts[name]} {name} (LUT RAM) in the netlist")

    # Block RAM cells are named after their memory, for example u_ram.storage.0.1
    with open(args.netlist) as handle:
        netlist = json.load(handle)
    per_memory = collections.Counter()
    for module in netlist["modules"].values():
        for name, cell in module["cells"].items():
            if cell["type"] == "DP16KD":
                per_memory[name.rsplit(".", 2)[0]] += 1
    for memory, count in sorted(per_memory.items()):
        if count != args.bram_per_memory:
            failures.append(f"memory {memory} uses {count} DP16KD")
    print(f"{len(per_memory)} memories of {sorted(set(per_memory.values()))} DP16KD each")

    for failure in failures:
        print(f"FAIL {failure}")
    print("out-of-context check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
