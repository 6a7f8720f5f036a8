#!/usr/bin/env python3
"""Rough longest paths of one clock in a placed, unrouted nextpnr netlist.

nextpnr prints its critical paths only after routing. This script estimates them from the cell
positions of a placed netlist (nextpnr --no-route --write), to find which units the slow paths of
a clock join. The figures are rough: net delays follow the distance formula of the ECP5 delay
estimate of nextpnr, and cell delays are single round values per cell type, not the speed grade's
figures. Use it to name path ends, never as a timing result.
"""

import argparse
import collections
import json
import re
import sys

# Round cell delays in ns: clock to output of a start point, input to output of logic, setup.
CLOCK_TO_OUT = {"TRELLIS_FF": 0.4, "DP16KD": 3.8, "IOLOGIC": 0.4, "SIOLOGIC": 0.4}
# The write port cell of a distributed RAM only passes address and data to the RAM's LUTs.
LOGIC = {"TRELLIS_COMB": 0.45, "TRELLIS_RAMW": 0.0}
# Inputs of a logic cell that reach its outputs in the same cycle. The write inputs of a LUT in
# distributed RAM mode are stored at the write clock, so they end paths instead.
THROUGH = {"TRELLIS_COMB": {"A", "B", "C", "D", "FCI", "FXA", "FXB", "M"}}
RAM_WRITE = {"WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE"}
SETUP = 0.1
# Dedicated connections inside or between neighbouring slices: no routing, and a short cell delay.
DEDICATED = {"FCI": 0.06, "FXA": 0.2, "FXB": 0.2, "DI": 0.0}
SEQUENTIAL = set(CLOCK_TO_OUT)
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK", "CLKI", "ECLK", "SCLK"}
# Inputs of a sequential cell that are timed against its clock.
IGNORED_INPUTS = {"CLK", "CLKA", "CLKB", "WCK", "SCLK", "ECLK"}
PER_UNIT_PS = 76          # estimate slope of speed grade 8, in ps per unit of the distance formula


def net_delay(source, sink):
    dx = abs(source[0] - sink[0])
    dy = abs(source[1] - sink[1])
    units = 6 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5))
    return PER_UNIT_PS * units / 1000.0


def location(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if bel is None:
        return None
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    return (int(match.group(1)), int(match.group(2))) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="placed netlist written by nextpnr --no-route --write")
    parser.add_argument("--clock", default="core_clk", help="clock net name part, e.g. core_clk")
    parser.add_argument("--paths", type=int, default=15, help="number of end points to print")
    parser.add_argument("--end", default=None, help="only end points whose name matches this pattern")
    parser.add_argument("--verbose", action="store_true", help="list the cells of each printed path in order")
    parser.add_argument("--threshold", type=float, default=None,
                        help="count the unit pairs of end points above this arrival in ns (default 80%% of the worst)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"ERROR: {args.netlist} holds {len(tops)} top modules, expected one")
        return 1
    module = tops[0]
    cells = module["cells"]
    names = {}
    for name, info in module["netnames"].items():
        for bit in info["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    driver = {}
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = (name, port)
                else:
                    users[bit].append((name, port))

    clock_bits = {bit for bit, name in names.items() if re.search(rf"(^|\$){re.escape(args.clock)}(\$|$)", name)}
    timed = [name for name, cell in cells.items() if cell["type"] in LOGIC or cell["type"] in SEQUENTIAL]
    unplaced = [name for name in timed if location(cells[name]) is None]
    if not timed:
        print(f"ERROR: {args.netlist} holds no packed logic cells; give a placed netlist")
        return 1
    if unplaced:
        print(f"ERROR: {len(unplaced)} logic cells carry no placement, e.g. {unplaced[0]}")
        return 1

    def clocked_by(cell):
        for port in CLOCK_PORTS:
            bits = cell["connections"].get(port, [])
            if bits and bits[0] in clock_bits:
                return True
        return False

    arrival = {}
    origin = {}
    sys.setrecursionlimit(100000)

    def output_arrival(name):
        """Arrival time at the outputs of a cell, and the start point of its longest path."""
        if name in arrival:
            return arrival[name]
        cell = cells[name]
        if cell["type"] in SEQUENTIAL:
            result = (CLOCK_TO_OUT[cell["type"]], name) if clocked_by(cell) else (None, None)
            arrival[name] = result
            return result
        if cell["type"] not in LOGIC:
            arrival[name] = (None, None)
            return arrival[name]
        arrival[name] = (None, None)            # guards against loops through unclocked cells
        best = (None, None)
        here = location(cell)
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                continue
            if cell["type"] in THROUGH and port not in THROUGH[cell["type"]]:
                continue
            for bit in bits:
                if not isinstance(bit, int) or bit not in driver or bit in clock_bits:
                    continue
                source, _ = driver[bit]
                time, start = output_arrival(source)
                if time is None:
                    continue
                if port in DEDICATED:
                    total = time + DEDICATED[port]
                else:
                    total = time + net_delay(location(cells[source]) or here, here) + LOGIC[cell["type"]]
                if best[0] is None or total > best[0]:
                    best = (total, start)
                    origin[name] = source
        result = best
        arrival[name] = result
        return result

    ends = []
    for name, cell in cells.items():
        ram_write = cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"
        if (cell["type"] not in SEQUENTIAL and not ram_write) or not clocked_by(cell):
            continue
        if args.end is not None and not re.search(args.end, name):
            continue
        here = location(cell)
        directions = cell.get("port_directions", {})
        worst = None
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" or port in IGNORED_INPUTS:
                continue
            if ram_write and port not in RAM_WRITE:
                continue
            for bit in bits:
                if not isinstance(bit, int) or bit not in driver:
                    continue
                source, _ = driver[bit]
                time, start = output_arrival(source)
                if time is None:
                    continue
                hop = DEDICATED[port] if port in DEDICATED else net_delay(location(cells[source]) or here, here)
                total = time + hop + SETUP
                if worst is None or total > worst[0]:
                    worst = (total, start, source, port)
        if worst is not None:
            ends.append((worst[0], name, worst[1], worst[2], worst[3]))

    if not ends:
        print(f"ERROR: no timed end point of clock {args.clock}")
        return 1
    ends.sort(reverse=True)

    def unit(name):
        return re.sub(r"\[\d+\]", "[]", ".".join(name.split(".")[:4]))

    print(f"{len(ends)} end points of {args.clock}; estimated arrival in ns, rough")
    for total, end, start, last, port in ends[:args.paths]:
        chain = [last]
        while chain[-1] in origin and len(chain) < 60:
            chain.append(origin[chain[-1]])
        hops = [net_delay(location(cells[a]), location(cells[b])) for a, b in zip(chain[1:], chain[:-1])]
        print(f"{total:6.2f}  {len(chain)} cells, longest net {max(hops, default=0):.2f} ns")
        print(f"        from {start}")
        print(f"        to   {end}.{port}")
        print(f"        through {' / '.join(sorted({unit(c) for c in chain}))}")
        if args.verbose:
            for cell_name in reversed(chain):
                print(f"          {location(cells[cell_name])} {cell_name}")
    threshold = args.threshold if args.threshold is not None else ends[0][0] * 0.8
    counter = collections.Counter((unit(start), unit(end)) for total, end, start, last, port in ends
                                  if total > threshold)
    print(f"unit pairs of the {sum(counter.values())} end points above {threshold:.2f} ns:")
    for (start, end), count in counter.most_common(25):
        print(f"  {count:6d}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
