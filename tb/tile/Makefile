TB := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(TB)/../..)
BUILD ?= $(ROOT)/build/tile-tb
MODEL_LIB := $(ROOT)/build/model/libflowmodel.a

# DESIGN UNDER TEST
RTL_DIR ?= $(ROOT)/rtl/tile
VARIANT ?= rtl
RTL_ALL = $(sort $(wildcard $(RTL_DIR)/*.sv))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
R_OVERRIDE ?= 0

OBJ := $(BUILD)/$(VARIANT)
BIN := $(OBJ)/tile_tb
TB_SOURCES := $(TB)/tile_tb.cpp $(TB)/scene.cpp
TB_HEADERS := $(TB)/scene.h $(ROOT)/model/include/flowmodel.h

VERILATOR ?= verilator
BUILD_JOBS ?= 0
VERILATOR_FLAGS := --cc --exe --build -j $(BUILD_JOBS) --top-module tile_array --Mdir $(OBJ) -o tile_tb \
    --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -GR_OVERRIDE=$(R_OVERRIDE) \
    -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(TB)" \
    -LDFLAGS "$(MODEL_LIB) -pthread" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

SUITE ?= ci
TB_ARGS ?=

.PHONY: all build run full carry equiv mutant clean FORCE
all: run

build: $(BIN)

$(MODEL_LIB): FORCE
	$(MAKE) -C $(ROOT)/model BUILD=$(ROOT)/build/model $(MODEL_LIB)

$(BIN): $(TB)/tile_array.sv $(TB_SOURCES) $(TB_HEADERS) $(RTL_FILES) $(MODEL_LIB)
	@test -f $(RTL_DIR)/search_tile.sv || { echo "no search_tile.sv in $(RTL_DIR)"; exit 1; }
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VERILATOR_FLAGS) $(EXTRA_SOURCES) $(RTL_FILES) $(TB)/tile_array.sv $(TB_SOURCES) > $(OBJ)/verilator.log 2>&1 \
	    || { tail -40 $(OBJ)/verilator.log; exit 1; }
	@grep -E '^%(Warning|Error)' $(OBJ)/verilator.log | head -20 || true

run: $(BIN)
	$(BIN) --suite $(SUITE) $(TB_ARGS)

full: SUITE = full
full: run

# CARRY-CELL CENSUS
# The carry form of the census compares, which only synthesis takes, is simulated with the ECP5 cell models
# of Yosys, and the tile compares every census bit with the plain compare. The equivalence run proves the
# two forms equal for every input.
CELL_MODELS = $(shell yosys-config --datdir)/ecp5
CARRY_TESTS := 2/full/chain/on/random 1/96/single/on/tight 0/64/chain/off/tight

carry: FORCE
	@test -f $(CELL_MODELS)/ccu2c_sim.vh || { echo "no ECP5 cell models from yosys-config"; exit 1; }
	$(MAKE) -f $(TB)/Makefile build VARIANT=carry \
	    EXTRA_SOURCES="+define+SEARCH_TILE_CARRY_CENSUS -I$(CELL_MODELS) -v $(CELL_MODELS)/common_sim.vh -v $(CELL_MODELS)/ccu2c_sim.vh"
	$(BUILD)/carry/tile_tb $(addprefix --test ,$(CARRY_TESTS)) $(TB_ARGS)

equiv:
	sh $(TB)/census_equiv.sh $(RTL_DIR) $(BUILD)/equiv

# FAULT INJECTION
# The scratch copy gets one edit. The target succeeds only when the edit applied and the testbench failed.
MUTANT_DIR := $(BUILD)/mutant/src
MUTANT_FILE ?= search_tile.sv
MUTATION ?=

mutant:
	@test -n '$(MUTATION)' || { echo "set MUTATION to a sed expression and MUTANT_FILE to the file it edits"; exit 1; }
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	cp $(ROOT)/rtl/tile/*.sv $(MUTANT_DIR)/
	sed -i -e '$(MUTATION)' $(MUTANT_DIR)/$(MUTANT_FILE)
	@! cmp -s $(ROOT)/rtl/tile/$(MUTANT_FILE) $(MUTANT_DIR)/$(MUTANT_FILE) || { echo "mutation did not apply"; exit 1; }
	diff $(ROOT)/rtl/tile/$(MUTANT_FILE) $(MUTANT_DIR)/$(MUTANT_FILE) || true
	$(MAKE) -f $(TB)/Makefile build RTL_DIR=$(MUTANT_DIR) VARIANT=mutant
	@if $(BUILD)/mutant/tile_tb --suite $(SUITE) $(TB_ARGS); then echo "mutant was not detected"; exit 1; \
	    else echo "mutant detected"; fi

clean:
	rm -rf $(BUILD)/rtl $(BUILD)/mutant
