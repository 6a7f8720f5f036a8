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
VERILATOR_FLAGS := --cc --exe --build -j 0 --top-module tile_array --Mdir $(OBJ) -o tile_tb \
    --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -GR_OVERRIDE=$(R_OVERRIDE) \
    -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(TB)" \
    -LDFLAGS "$(MODEL_LIB) -pthread" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

SUITE ?= ci
TB_ARGS ?=

.PHONY: all build run full mutant clean FORCE
all: run

build: $(BIN)

$(MODEL_LIB): FORCE
	$(MAKE) -C $(ROOT)/model BUILD=$(ROOT)/build/model $(MODEL_LIB)

$(BIN): $(TB)/tile_array.sv $(TB_SOURCES) $(TB_HEADERS) $(RTL_FILES) $(MODEL_LIB)
	@test -f $(RTL_DIR)/search_tile.sv || { echo "no search_tile.sv in $(RTL_DIR)"; exit 1; }
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VERILATOR_FLAGS) $(RTL_FILES) $(TB)/tile_array.sv $(TB_SOURCES) > $(OBJ)/verilator.log 2>&1 \
	    || { tail -40 $(OBJ)/verilator.log; exit 1; }
	@grep -E '^%(Warning|Error)' $(OBJ)/verilator.log | head -20 || true

run: $(BIN)
	$(BIN) --suite $(SUITE) $(TB_ARGS)

full: SUITE = full
full: run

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
