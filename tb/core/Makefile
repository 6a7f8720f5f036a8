TB := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(TB)/../..)
BUILD ?= $(ROOT)/build/core/tb
MODEL_LIB := $(ROOT)/build/model/libflowmodel.a

# DESIGN UNDER TEST
# The tile takes ACTIVE_LINES as its HEIGHT0, which must be a multiple of 20.
ACTIVE_LINES ?= 40
TILE_DIR ?= $(ROOT)/rtl/tile
CORE_DIR ?= $(ROOT)/rtl/core
RTL_FILES := $(CORE_DIR)/core_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(CORE_DIR)/*.sv))) \
    $(sort $(wildcard $(TILE_DIR)/*.sv)) $(ROOT)/rtl/common/reset_copy.sv $(ROOT)/rtl/common/stream_skid.sv
R ?=
TRACE ?= 0
VARIANT ?= lines$(ACTIVE_LINES)$(if $(R),-r$(R))$(if $(filter 1,$(TRACE)),-trace)

OBJ := $(BUILD)/$(VARIANT)
BIN := $(OBJ)/core_tb

VERILATOR ?= verilator
VERILATOR_FLAGS := --cc --exe --build -j 0 --top-module core_top --Mdir $(OBJ) -o core_tb \
    --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -GACTIVE_LINES=$(ACTIVE_LINES) $(if $(R),-GR=$(R)) \
    -CFLAGS "-O2 -std=c++17 -DACTIVE_LINES=$(ACTIVE_LINES) -I$(ROOT)/model/include" \
    -LDFLAGS "$(MODEL_LIB) -pthread" \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2" \
    $(if $(filter 1,$(TRACE)),--trace -CFLAGS -DCORE_TRACE)

SEED ?= 1
TB_ARGS ?=

.PHONY: all build run four-state mutant clean FORCE
all: run

build: $(BIN)

$(MODEL_LIB): FORCE
	$(MAKE) -C $(ROOT)/model BUILD=$(ROOT)/build/model $(MODEL_LIB)

$(BIN): $(TB)/core_tb.cpp $(TB)/core_tb.vlt $(RTL_FILES) $(MODEL_LIB)
	@mkdir -p $(OBJ)
	$(VERILATOR) $(VERILATOR_FLAGS) $(TB)/core_tb.vlt $(RTL_FILES) $(TB)/core_tb.cpp > $(OBJ)/verilator.log 2>&1 \
	    || { tail -40 $(OBJ)/verilator.log; exit 1; }
	@grep -E '^%(Warning|Error)' $(OBJ)/verilator.log | head -20 || true

run: $(BIN) four-state
	$(BIN) --seed $(SEED) $(TB_ARGS)

clean:
	rm -rf $(OBJ) $(X_DIR)

# FOUR-STATE RUN
# core_top with stand-in tiles that sweep their stripes, elaborated by Yosys without optimization
# as in the four-state run of the whole design and run in Icarus, where every register without a
# reset or an initial value starts at X.
X_DIR := $(BUILD)/four-state
X_RTL := $(CORE_DIR)/core_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard $(CORE_DIR)/*.sv))) $(TB)/search_tile_sweep.sv \
    $(ROOT)/rtl/common/reset_copy.sv $(ROOT)/rtl/common/stream_skid.sv

$(X_DIR)/core_top.v: $(X_RTL)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang $(X_RTL) --top core_top -G ACTIVE_LINES=$(ACTIVE_LINES); \
	    hierarchy -top core_top; proc; memory_collect; bwmuxmap; opt_clean; write_verilog -noattr $@.part"
	mv -f $@.part $@

$(X_DIR)/core_x_tb.vvp: $(X_DIR)/core_top.v $(TB)/core_x_tb.sv
	iverilog -g2012 -s core_x_tb -o $@.part $(TB)/core_x_tb.sv $<
	mv -f $@.part $@

four-state: $(X_DIR)/core_x_tb.vvp
	timeout 900 vvp -n $< > $(X_DIR)/run.log 2>&1 || true
	@grep -E '^(FAIL|descriptors|core four-state)' $(X_DIR)/run.log || true
	@grep -q '^core four-state: PASS' $(X_DIR)/run.log

# FAULT INJECTION
# The scratch copy of rtl/core gets one edit. The target succeeds only when the edit
# applied and the testbench then failed.
MUTANT_DIR := $(BUILD)/mutant/src
MUTANT_FILE ?= core_top.sv
MUTATION ?=

mutant:
	@test -n '$(MUTATION)' || { echo "set MUTATION to a sed expression and MUTANT_FILE to the file it edits"; exit 1; }
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	cp $(ROOT)/rtl/core/*.sv $(MUTANT_DIR)/
	sed -i -e '$(MUTATION)' $(MUTANT_DIR)/$(MUTANT_FILE)
	@! cmp -s $(ROOT)/rtl/core/$(MUTANT_FILE) $(MUTANT_DIR)/$(MUTANT_FILE) || { echo "mutation did not apply"; exit 1; }
	diff $(ROOT)/rtl/core/$(MUTANT_FILE) $(MUTANT_DIR)/$(MUTANT_FILE) || true
	$(MAKE) -f $(TB)/Makefile build CORE_DIR=$(MUTANT_DIR) VARIANT=mutant
	@if $(BUILD)/mutant/core_tb --seed $(SEED) $(TB_ARGS); then echo "mutant was not detected"; exit 1; \
	    else echo "mutant detected"; fi
