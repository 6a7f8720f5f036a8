# DEVICE
DEVICE_FLAGS := --85k --package CABGA381 --speed 8

# SYNTHESIS
SYNTH_TOP := flow_top
SYNTH_FLAGS := -top $(SYNTH_TOP)

# PLACE AND ROUTE
PNR_FLAGS := --placer static --router router2 --threads 3
PNR_SEEDS := 1 2 3 4
COMMITTED_SEED := 1
