TB := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(TB)/../..)
BUILD ?= $(ROOT)/build/cam/tb
MODEL_LIB := $(ROOT)/build/model/libflowmodel.a

# DESIGN UNDER TEST
RTL_DIR ?= $(ROOT)/rtl/cam
CTRL_DIR ?= $(ROOT)/rtl/ctrl
VARIANT ?= rtl
COMMON := $(ROOT)/rtl/common/cdc_sync.sv $(ROOT)/rtl/common/cdc_handshake.sv $(ROOT)/rtl/common/async_fifo.sv
RTL_FILES = $(COMMON) $(sort $(wildcard $(CTRL_DIR)/*.sv)) $(sort $(wildcard $(RTL_DIR)/*.sv))

# Short frames of 16 lines for the fault cases, 800 lines for the full-size run.
LINES ?= 16
OBJ := $(BUILD)/$(VARIANT)-$(LINES)
BIN := $(OBJ)/cam_tb

VERILATOR ?= verilator
VERILATOR_FLAGS := --cc --exe --build -j 0 --top-module cam_harness --Mdir $(OBJ) -o cam_tb \
    --assert -Wno-fatal -Wno-lint -Wno-style -GACTIVE_LINES=$(LINES) \
    -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -DACTIVE_LINES=$(LINES)" \
    -LDFLAGS "$(MODEL_LIB) -pthread" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

TB_ARGS ?=

.PHONY: all build run full mutant clean FORCE
all: run

build: $(BIN)

$(MODEL_LIB): FORCE
	$(MAKE) -C $(ROOT)/model BUILD=$(ROOT)/build/model $(MODEL_LIB)

$(BIN): $(TB)/cam_tb.vlt $(TB)/cam_harness.sv $(TB)/cam_tb.cpp $(RTL_FILES) $(MODEL_LIB)
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VERILATOR_FLAGS) $(TB)/cam_tb.vlt $(RTL_FILES) $(TB)/cam_harness.sv $(TB)/cam_tb.cpp > $(OBJ)/verilator.log 2>&1 \
	    || { tail -40 $(OBJ)/verilator.log; exit 1; }

run: $(BIN)
	$(BIN) $(TB_ARGS)

full:
	$(MAKE) -f $(TB)/Makefile run LINES=800

# FAULT INJECTION
# The scratch copy gets one edit. The target succeeds only when the edit applied and the testbench failed.
MUTANT_DIR := $(BUILD)/mutant/src
MUTANT_FILE ?= capture.sv
MUTATION ?=

mutant:
	@test -n "$(MUTATION)" || { echo "set MUTATION to a sed expression and MUTANT_FILE to the file it edits"; exit 1; }
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	cp $(ROOT)/rtl/cam/*.sv $(MUTANT_DIR)/
	sed -i -e "$(MUTATION)" $(MUTANT_DIR)/$(MUTANT_FILE)
	@! cmp -s $(ROOT)/rtl/cam/$(MUTANT_FILE) $(MUTANT_DIR)/$(MUTANT_FILE) || { echo "mutation did not apply"; exit 1; }
	diff $(ROOT)/rtl/cam/$(MUTANT_FILE) $(MUTANT_DIR)/$(MUTANT_FILE) || true
	$(MAKE) -f $(TB)/Makefile build RTL_DIR=$(MUTANT_DIR) VARIANT=mutant
	@if $(BUILD)/mutant-$(LINES)/cam_tb $(TB_ARGS); then echo "mutant was not detected"; exit 1; \
	    else echo "mutant detected"; fi

clean:
	rm -rf $(BUILD)
