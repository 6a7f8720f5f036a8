# CLOCKS OF THE ROUTING STEP
# A netlist that nextpnr has already packed keeps neither the LPF frequencies on its promoted
# clock nets nor the PLL output constraints, so the routing step would time every clock at the
# default 12 MHz. This script gives each clock net its frequency again before routing.
import re

FREQUENCIES = {
    "core_clk": 90.0,
    "mem_clk": 133.333,
    "ctrl_clk": 50.0,
    "OSC_48M": 48.0,
    "CAM_PCLK": 48.0,
}

found = {name: [] for name in FREQUENCIES}
for net_name, net in ctx.nets:
    for name in FREQUENCIES:
        if re.search(rf"^(\$glbnet\$)?{name}(\$TRELLIS_IO_IN)?$", net_name):
            found[name].append(net_name)

for name, nets in found.items():
    if not nets:
        raise RuntimeError(f"route_clocks: no net of clock {name}")
    for net_name in nets:
        ctx.addClock(net_name, FREQUENCIES[name])
        print(f"route_clocks: {net_name} constrained to {FREQUENCIES[name]} MHz")
