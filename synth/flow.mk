# DEVICE
DEVICE_FLAGS := --85k --package CABGA381 --speed 8

# SYNTHESIS
SYNTH_TOP := flow_top
SYNTH_FLAGS := -top $(SYNTH_TOP)

# PLACE AND ROUTE
# nextpnr takes the router and timing settings stored in a placed netlist over its command line,
# so both steps name the same router.
PLACE_FLAGS := --placer static --router router1 --threads 3 --pre-place synth/floorplan.py
ROUTE_FLAGS := --router router1 --pre-route synth/route_clocks.py
PNR_SEEDS := 1 2 3 4
COMMITTED_SEED := 1
