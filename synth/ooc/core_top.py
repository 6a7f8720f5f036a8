#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def yosys_cells(path):
    with open(path) as handle:
        text = handle.read()
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+([A-Z][A-Z0-9_]+)$", text, re.MULTILINE):
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        raise ValueError(f"no cell counts in {path}")
    return counts


def packed_use(path):
    with open(path) as handle:
        text = handle.read()
    if "Device utilisation" not in text:
        raise ValueError(f"no device utilisation in {path}")
    section = text.split("Device utilisation", 1)[1]
    use = {}
    for match in re.finditer(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)", section, re.MULTILINE):
        use.setdefault(match.group(1), (int(match.group(2)), int(match.group(3))))
    return use


def main():
    parser = argparse.ArgumentParser(description="Summary and pass check of a core_top out-of-context run")
    parser.add_argument("directory")
    parser.add_argument("--fmax", type=float, help="required core_clk Fmax in MHz")
    parser.add_argument("--fits-only", action="store_true", help="only check that the packed design fits")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    failures = []

    # PACKED DESIGN
    use = packed_use(os.path.join(args.directory, "pack.log"))
    over = [f"{name} {used} of {available}" for name, (used, available) in use.items() if used > available]
    if args.fits_only:
        print("does not fit: " + ", ".join(over) if over else "fits")
        return 1 if over else 0
    if args.fmax is None:
        parser.error("--fmax is required")

    cells = yosys_cells(os.path.join(args.directory, "stat.txt"))
    names = ["LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D"]
    print("yosys cells: " + ", ".join(f"{name} {cells.get(name, 0)}" for name in names))
    for name in ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "MULT18X18D"]:
        if name in use:
            print(f"packed {name}: {use[name][0]} of {use[name][1]}")
    for item in over:
        failures.append(f"does not fit the device: {item}")

    # PLACE AND ROUTE
    report_path = os.path.join(args.directory, "report.json")
    if not os.path.exists(report_path):
        failures.append("not placed and routed")
    else:
        with open(report_path) as handle:
            report = json.load(handle)
        if args.clock not in report["fmax"]:
            failures.append(f"no Fmax for {args.clock}")
        else:
            achieved = report["fmax"][args.clock]["achieved"]
            print(f"Fmax {args.clock}: {achieved:.2f} MHz (required {args.fmax:.0f})")
            if achieved < args.fmax:
                failures.append(f"Fmax {achieved:.2f} MHz below {args.fmax:.0f} MHz")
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
                    if len(cell) > 90:
                        cell = cell[:90] + "..."
                    print(f"  {step['type']:9s} {step['delay']:5.2f}  {cell}.{step['to']['port']}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("out-of-context check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
