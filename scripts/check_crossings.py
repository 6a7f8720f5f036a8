#!/usr/bin/env python3

import json
import re
import sys

# Cells whose output is taken straight from a register or from a block that holds its own state
REGISTERS = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
    "IFS1P3DX", "IFS1P3BX", "IFS1P3IX", "IFS1P3JX",
}
HARD_BLOCKS = {"EHXPLLL"}

# Cells that only pass a bit on
WIRES = {"$buf", "$pos"}

SOURCE = "rtl/common/cdc_sync.sv"


def driver_map(module):
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, cell, port, index)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = (name, None, "pin", index)
    return drivers


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if bit not in names or len(label) < len(names[bit]):
                names[bit] = label
    return names


# Instances of cdc_sync are found by their chain, a net with async_reg whose flops come from cdc_sync.sv.
def instances(module):
    chain_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in REGISTERS and cell.get("attributes", {}).get("src", "").startswith(SOURCE):
            chain_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    found = []
    for name, net in module["netnames"].items():
        if not name.endswith(".chain") or net.get("attributes", {}).get("async_reg") not in ("true", "1"):
            continue
        path = name[: -len(".chain")]
        if f"{path}.d" in module["netnames"] and chain_bits.intersection(net["bits"]):
            found.append(path)
    return sorted(found)


def source_of(bit, drivers, names):
    hops = 0
    while True:
        if isinstance(bit, str):
            return "constant", f"constant {bit}", ""
        if bit not in drivers:
            return "undriven", names.get(bit, f"net {bit}"), ""
        name, cell, port, index = drivers[bit]
        if cell is None:
            return "pin", f"pin {name}", ""
        kind = cell["type"]
        where = cell.get("attributes", {}).get("src", "")
        if kind in WIRES and hops < 16:
            bit = cell["connections"]["A"][index]
            hops += 1
            continue
        label = names.get(bit, name)
        if kind in REGISTERS:
            return "register", f"{label} ({kind})", where
        if kind in HARD_BLOCKS:
            return "hard block", f"{label} ({kind} {port})", where
        return "logic", f"{label} ({kind})", where


def location(src):
    match = re.match(r"([^|:]+):([0-9]+)", src)
    return f" at {match.group(1)}:{match.group(2)}" if match else ""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_crossings.py NETLIST_JSON")
    try:
        with open(sys.argv[1]) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"crossings: cannot read {sys.argv[1]} ({error})")
        return 1

    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"crossings: expected one top module, found {len(tops)}")
        return 1
    module = design["modules"][tops[0]]
    drivers = driver_map(module)
    names = net_names(module)

    paths = instances(module)
    if not paths:
        print("crossings: no cdc_sync instance found")
        return 1

    counts = {}
    failures = []
    for path in paths:
        sources = []
        for index, bit in enumerate(module["netnames"][f"{path}.d"]["bits"]):
            kind, label, where = source_of(bit, drivers, names)
            counts[kind] = counts.get(kind, 0) + 1
            label = re.sub(r"\[[0-9]+\]", "", label)
            if label not in sources:
                sources.append(label)
            if kind in ("logic", "undriven"):
                failures.append(f"{path}.d[{index}] <- {label}{location(where)}")
        print(f"{path}: {', '.join(sources)}")

    summary = ", ".join(f"{count} from {kind}" for kind, count in sorted(counts.items()))
    print(f"crossings: {len(paths)} cdc_sync instances, {sum(counts.values())} bits ({summary})")
    for line in failures:
        print(f"FAIL combinational source {line}")
    print(f"crossings: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
