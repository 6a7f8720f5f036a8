#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Each clock must pass its own frequency with a third of margin.
CLOCK_MHZ = {"mem_clk": 133.333, "core_clk": 90.0, "cam_clk": 48.0, "out_clk": 48.0}
MARGIN = 4.0 / 3.0
BLOCK_RAMS = 10


def final_cell_counts(log_text):
    blocks = log_text.split("Printing statistics")
    if len(blocks) < 2:
        raise ValueError("no statistics section in the Yosys log")
    counts = {}
    for line in blocks[-1].splitlines():
        match = re.match(r"^\s+(\d+)\s+([A-Z][A-Z0-9_]+)$", line)
        if match:
            counts.setdefault(match.group(2), int(match.group(1)))
    if not counts:
        raise ValueError("no cell counts in the last statistics section")
    return counts


def print_path(path):
    steps = path["path"]
    total = sum(step["delay"] for step in steps)
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    print(f"critical path {path['from']} -> {path['to']}: {total:.2f} ns, of which routing {routing:.2f} ns")
    for step in steps:
        if step["type"] != "routing":
            cell = step["to"]["cell"]
            if len(cell) > 80:
                cell = cell[:80] + "..."
            print(f"  {step['type']:9s} {step['delay']:5.2f}  {cell}.{step['to']['port']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--yosys-log", required=True)
    args = parser.parse_args()

    failures = []
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.yosys_log) as handle:
            log_text = handle.read()
        counts = final_cell_counts(log_text)
        fmax = report["fmax"]
        utilization = report["utilization"]
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the run: {error}")
        return 1

    # TIMING
    for clock, mhz in CLOCK_MHZ.items():
        if clock not in fmax:
            failures.append(f"no timing for {clock}")
            continue
        achieved = fmax[clock]["achieved"]
        target = mhz * MARGIN
        print(f"Fmax {clock}: {achieved:.1f} MHz (needs {target:.1f})")
        if achieved < target:
            failures.append(f"{clock} at {achieved:.1f} MHz, below {target:.1f} MHz")
    for path in paths:
        if path["from"] == "posedge mem_clk" and path["to"] == "posedge mem_clk":
            print_path(path)

    # RESOURCES
    for name, use in sorted(utilization.items()):
        if use["used"]:
            print(f"{name}: {use['used']} of {use['available']}")
    print("cells: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    if counts.get("DP16KD", 0) != BLOCK_RAMS:
        failures.append(f"{counts.get('DP16KD', 0)} DP16KD, expected {BLOCK_RAMS}")
    for name in counts:
        if name.startswith("TRELLIS_DPR") or name.startswith("DPR16X4"):
            failures.append(f"{counts[name]} {name} (LUT RAM) in the netlist")

    for failure in failures:
        print(f"FAIL {failure}")
    print("out-of-context check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
