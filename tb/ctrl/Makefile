TB := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(TB)/../..)
BUILD ?= $(ROOT)/build/ctrl/tb

# DESIGN UNDER TEST
RTL_DIR ?= $(ROOT)/rtl/ctrl
VARIANT ?= rtl
COMMON := $(ROOT)/rtl/common/cdc_sync.sv $(ROOT)/rtl/common/cdc_handshake.sv $(ROOT)/rtl/core/search_abort_count.sv
RTL_FILES = $(COMMON) $(sort $(wildcard $(RTL_DIR)/*.sv))

OBJ := $(BUILD)/$(VARIANT)
BIN := $(OBJ)/ctrl_tb

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j 0 --top-module ctrl_tb --Mdir $(OBJ) -o ctrl_tb \
    --assert -Wno-fatal -Wno-lint -Wno-style -CFLAGS "-O1"

.PHONY: all build run mutant clean
all: run

build: $(BIN)

$(BIN): $(TB)/ctrl_tb.sv $(TB)/tb_exit.cpp $(RTL_FILES)
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VERILATOR_FLAGS) $(RTL_FILES) $(TB)/ctrl_tb.sv $(TB)/tb_exit.cpp > $(OBJ)/verilator.log 2>&1 \
	    || { tail -40 $(OBJ)/verilator.log; exit 1; }

run: $(BIN)
	$(BIN)

# FAULT INJECTION
# The scratch copy gets one edit. The target succeeds only when the edit applied and the testbench failed.
MUTANT_DIR := $(BUILD)/mutant/src
MUTANT_FILE ?= registers.sv
MUTATION ?=

mutant:
	@test -n "$(MUTATION)" || { echo "set MUTATION to a sed expression and MUTANT_FILE to the file it edits"; exit 1; }
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	cp $(ROOT)/rtl/ctrl/*.sv $(MUTANT_DIR)/
	sed -i -e "$(MUTATION)" $(MUTANT_DIR)/$(MUTANT_FILE)
	@! cmp -s $(ROOT)/rtl/ctrl/$(MUTANT_FILE) $(MUTANT_DIR)/$(MUTANT_FILE) || { echo "mutation did not apply"; exit 1; }
	diff $(ROOT)/rtl/ctrl/$(MUTANT_FILE) $(MUTANT_DIR)/$(MUTANT_FILE) || true
	$(MAKE) -f $(TB)/Makefile build RTL_DIR=$(MUTANT_DIR) VARIANT=mutant
	@if $(BUILD)/mutant/ctrl_tb; then echo "mutant was not detected"; exit 1; \
	    else echo "mutant detected"; fi

clean:
	rm -rf $(BUILD)
