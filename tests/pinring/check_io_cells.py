#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_pins  # noqa: E402

# Port pattern, cell type, mode, parameters that must be set, clock net, connected data pins.
EXPECTED = [
    (r"SDRAM_CLK", "SIOLOGIC", "IDDRX1_ODDRX1", {}, "mem_clk_forward", ["TXDATA0", "TXDATA1"]),
    (r"SDRAM_DQ\[\d+\]", "SIOLOGIC", "IDDRX1_ODDRX1", {"TSREG.OUTREGMODE": "FF", "TSREG.REGSET": "SET"},
     "$glbnet$mem_clk", ["TXDATA0", "TXDATA1", "RXDATA0", "RXDATA1", "TSDATA0"]),
    (r"SDRAM_.*", "SIOLOGIC", "IDDRX1_ODDRX1", {}, "$glbnet$mem_clk", ["TXDATA0", "TXDATA1"]),
    (r"CAM_PCLK|OSC_48M|RESET_N", None, None, {}, None, []),
    (r"CAM_.*", "IOLOGIC", "IREG_OREG", {"FF.INREGMODE": "FF"}, "$glbnet$CAM_PCLK$TRELLIS_IO_IN", ["INFF"]),
    (r"FLOW_PCLK", "IOLOGIC", "IDDRX1_ODDRX1", {}, "$glbnet$OSC_48M$TRELLIS_IO_IN", ["TXDATA0", "TXDATA1"]),
    (r"FLOW_.*", "IOLOGIC", "IREG_OREG", {"OUTREG.OUTREGMODE": "FF"}, "$glbnet$OSC_48M$TRELLIS_IO_IN",
     ["TXDATA0"]),
    (r"SPI_SCLK|SPI_CS_N|SPI_MOSI", "IOLOGIC", "IREG_OREG", {"FF.INREGMODE": "FF"}, "$glbnet$ctrl_clk", ["INFF"]),
    (r"SPI_MISO|HOST_IRQ_N", "IOLOGIC", "IREG_OREG", {"OUTREG.OUTREGMODE": "FF"}, "$glbnet$ctrl_clk",
     ["TXDATA0"]),
]

BEL = re.compile(r"X(\d+)/Y(\d+)/(PIO|IOLOGIC|SIOLOGIC)([A-D])$")


def expectation(port):
    for pattern, *rest in EXPECTED:
        if re.fullmatch(pattern, port):
            return rest
    return None


def main():
    parser = argparse.ArgumentParser(description="Check the I/O cells of the routed pin ring.")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--iodb", default=check_pins.TRELLIS_DB / "ECP5" / "LFE5U-85F" / "iodb.json")
    args = parser.parse_args()

    report = check_pins.Report()
    iodb = json.loads(Path(args.iodb).read_text())
    site_of = {(loc["col"], loc["row"], loc["pio"]): site
               for site, loc in iodb["packages"][check_pins.PACKAGE].items()}
    lpf = check_pins.read_lpf(args.lpf, report)
    module = json.loads(Path(args.routed).read_text())["modules"]["top"]
    timing = json.loads(Path(args.report).read_text())
    if lpf is None:
        return 1

    net_of_bit = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            net_of_bit.setdefault(bit, name)
    port_of_bit = {}
    for name, port in module["ports"].items():
        offset = port.get("offset", 0)
        for index, bit in enumerate(port["bits"]):
            port_of_bit[bit] = f"{name}[{index + offset}]" if len(port["bits"]) > 1 else name

    # PADS
    pads = {}
    logic = {}
    for name, cell in module["cells"].items():
        match = BEL.match(cell["attributes"].get("NEXTPNR_BEL", ""))
        if cell["type"] == "TRELLIS_IO":
            port = port_of_bit.get(cell["connections"]["B"][0])
            if port is None or match is None:
                report.fail(f"pad {name} is not on a top-level port and a PIO site")
                continue
            pads[port] = (int(match[1]), int(match[2]), match[4])
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            logic[(int(match[1]), int(match[2]), match[4])] = cell

    for port in sorted(set(lpf["site"]) - set(pads)):
        report.fail(f"{port} has no placed pad")
    for port, location in sorted(pads.items()):
        site = site_of.get(location)
        if port not in lpf["site"]:
            report.fail(f"{port} is placed on {site} but not located in the LPF")
        elif site != lpf["site"][port]:
            report.fail(f"{port} is placed on {site}, the LPF says {lpf['site'][port]}")

    # I/O CELLS
    summary = collections.Counter()
    for port, location in sorted(pads.items()):
        wanted = expectation(port)
        if wanted is None:
            report.fail(f"{port} has no expected I/O cell usage")
            continue
        cell_type, mode, parameters, clock, pins = wanted
        cell = logic.get(location)
        if cell_type is None:
            if cell is not None:
                report.fail(f"{port} has an unexpected {cell['type']}")
            continue
        if cell is None:
            report.fail(f"{port} has no {cell_type}, its registers are in the fabric")
            continue
        found = cell["parameters"]
        summary[(cell["type"], found.get("MODE"), location[1] == 0)] += 1
        if cell["type"] != cell_type:
            report.fail(f"{port} uses {cell['type']}, expected {cell_type}")
        if found.get("MODE") != mode:
            report.fail(f"{port} I/O cell is in mode {found.get('MODE')}, expected {mode}")
        for key, value in parameters.items():
            if found.get(key) != value:
                report.fail(f"{port} I/O cell has {key}={found.get(key)}, expected {value}")
        clock_net = net_of_bit.get((cell["connections"].get("CLK") or [None])[0])
        if clock_net != clock:
            report.fail(f"{port} I/O cell is clocked by {clock_net}, expected {clock}")
        for pin in pins:
            if not cell["connections"].get(pin):
                report.fail(f"{port} I/O cell has no connection on {pin}")
        if port.startswith("SDRAM_") and location[1] != 0:
            report.fail(f"{port} I/O cell is not on the top edge")

    for (cell_type, mode, top), count in sorted(summary.items()):
        edge = "top edge" if top else "left and right edges"
        print(f"{count:4d} {cell_type} {mode} on the {edge}")

    # CLOCKS
    for clock, result in sorted(timing.get("fmax", {}).items()):
        achieved, constraint = result["achieved"], result["constraint"]
        print(f"clock {clock}: {achieved:.2f} MHz achieved, {constraint:.2f} MHz required")
        if achieved < constraint:
            report.fail(f"clock {clock} misses its constraint")
    if not timing.get("fmax"):
        report.fail(f"{args.report}: no clock results")

    print(f"io cell check: {report.errors} errors")
    return 0 if report.errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
