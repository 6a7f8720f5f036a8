SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
TB := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(TB)/../..)
BUILD ?= $(ROOT)/build/mem

VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR_FLAGS := --binary --timing -j 0 -O2 -Wno-fatal -Wno-lint -Wno-style

# DESIGN UNDER TEST
RTL_DIR ?= $(ROOT)/rtl
VARIANT ?= rtl
RTL_FILES = $(RTL_DIR)/common/cdc_sync.sv $(RTL_DIR)/common/cdc_handshake.sv $(RTL_DIR)/common/reset_copy.sv \
    $(RTL_DIR)/common/async_fifo.sv $(RTL_DIR)/common/stream_skid.sv $(RTL_DIR)/mem/sdram_io.sv $(RTL_DIR)/mem/sdram_ctrl.sv \
    $(RTL_DIR)/mem/dma_arbiter.sv $(RTL_DIR)/mem/dma_bursts.sv $(RTL_DIR)/mem/dma_read_port.sv \
    $(RTL_DIR)/mem/dma_write_port.sv $(RTL_DIR)/mem/pyramid_write_port.sv $(RTL_DIR)/mem/mem_top.sv
MODEL ?= $(ROOT)/tb/models/sdram_model.sv
CELLS := $(ROOT)/tb/models/ecp5_io_cells.sv

SEED ?= 1
TB_PARAMS ?=
TB_BIN := $(BUILD)/tb-$(VARIANT)/Vmem_tb
CLOCK_STOP_BIN := $(BUILD)/clock-stop-$(VARIANT)/Vclock_stop_tb

.PHONY: all check selftest selftest-verilator selftest-stop selftest-mutant run port-reset clock-stop run-expect-fail \
    mutant mutants seeds equiv equiv-mutant clean FORCE
all: check

check: selftest selftest-verilator selftest-stop selftest-mutant equiv equiv-mutant run seeds mutants

# MODEL SELF-TEST
selftest:
	@mkdir -p $(BUILD)/selftest
	$(IVERILOG) -g2012 -o $(BUILD)/selftest/selftest.vvp $(MODEL) $(TB)/sdram_model_selftest.sv
	$(VVP) -n $(BUILD)/selftest/selftest.vvp | tee $(BUILD)/selftest/icarus.log | grep -v violated
	@tail -n 2 $(BUILD)/selftest/icarus.log | grep -q '^[0-9]* passed, 0 failed'

selftest-verilator:
	@mkdir -p $(BUILD)/selftest
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module sdram_model_selftest --Mdir $(BUILD)/selftest/obj \
	    $(MODEL) $(TB)/sdram_model_selftest.sv > $(BUILD)/selftest/verilator.log 2>&1 \
	    || { tail -20 $(BUILD)/selftest/verilator.log; exit 1; }
	$(BUILD)/selftest/obj/Vsdram_model_selftest | tee $(BUILD)/selftest/verilator-run.log | grep -v violated
	@grep -q '^[0-9]* passed, 0 failed' $(BUILD)/selftest/verilator-run.log

# With STOP_ON_ERROR the first bad sequence must end the simulation with an error.
selftest-stop:
	@mkdir -p $(BUILD)/selftest
	$(IVERILOG) -g2012 -P sdram_model_selftest.STOP_ON_ERROR=1 -o $(BUILD)/selftest/stop.vvp \
	    $(MODEL) $(TB)/sdram_model_selftest.sv
	@if $(VVP) -n $(BUILD)/selftest/stop.vvp > $(BUILD)/selftest/stop.log 2>&1; then \
	    echo "the model did not stop"; exit 1; fi
	@grep -q 'stopping on the first violation' $(BUILD)/selftest/stop.log
	@grep 'violated' $(BUILD)/selftest/stop.log | head -n 1
	@echo "model stopped on the first violation"

# The tRCD check is taken out of a copy of the model, and the self-test must report it.
selftest-mutant:
	@mkdir -p $(BUILD)/selftest
	sed -e 's/if (cycle - last_activate\[bank\] < T_RCD)/if (1\x27b0)/' $(MODEL) > $(BUILD)/selftest/model_mutant.sv
	@! cmp -s $(MODEL) $(BUILD)/selftest/model_mutant.sv || { echo "mutation did not apply"; exit 1; }
	$(IVERILOG) -g2012 -o $(BUILD)/selftest/mutant.vvp $(BUILD)/selftest/model_mutant.sv \
	    $(TB)/sdram_model_selftest.sv
	@if $(VVP) -n $(BUILD)/selftest/mutant.vvp > $(BUILD)/selftest/mutant.log 2>&1; then \
	    echo "mutant was not detected"; exit 1; fi
	@grep '^FAIL' $(BUILD)/selftest/mutant.log
	@echo "mutant detected"

# MEMORY UNIT
$(TB_BIN): $(RTL_FILES) $(MODEL) $(CELLS) $(TB)/mem_tb.sv FORCE
	@mkdir -p $(BUILD)/tb-$(VARIANT)
	$(VERILATOR) $(VERILATOR_FLAGS) $(TB_PARAMS) --top-module mem_tb --Mdir $(BUILD)/tb-$(VARIANT) \
	    $(RTL_FILES) $(CELLS) $(MODEL) $(TB)/mem_tb.sv > $(BUILD)/tb-$(VARIANT)/verilator.log 2>&1 \
	    || { tail -20 $(BUILD)/tb-$(VARIANT)/verilator.log; exit 1; }

# The exit status of the bench and its closing line decide, not the filter of its output.
run: $(TB_BIN) port-reset $(CLOCK_STOP_BIN)
	@status=0; $(TB_BIN) +seed=$(SEED) > $(BUILD)/tb-$(VARIANT)/seed-$(SEED).log 2>&1 || status=$$?; \
	    grep -v '^- ' $(BUILD)/tb-$(VARIANT)/seed-$(SEED).log; \
	    test $$status -eq 0 && grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/tb-$(VARIANT)/seed-$(SEED).log
	$(CLOCK_STOP_BIN) | grep -v '^- '

# SEARCH-PORT RESET
PORT_RESET_BIN := $(BUILD)/port-reset-$(VARIANT)/Vport_reset_tb

$(PORT_RESET_BIN): $(RTL_FILES) $(MODEL) $(CELLS) $(TB)/port_reset_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module port_reset_tb --Mdir $(@D) \
	    $(RTL_FILES) $(CELLS) $(MODEL) $(TB)/port_reset_tb.sv > $(@D)/verilator.log 2>&1 \
	    || { tail -20 $(@D)/verilator.log; exit 1; }

port-reset: $(PORT_RESET_BIN)
	$(PORT_RESET_BIN)

# READ-SIDE RESET WITH THE WRITE CLOCK STOPPED
$(CLOCK_STOP_BIN): $(RTL_FILES) $(TB)/clock_stop_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module clock_stop_tb --Mdir $(@D) \
	    $(RTL_FILES) $(TB)/clock_stop_tb.sv > $(@D)/verilator.log 2>&1 \
	    || { tail -20 $(@D)/verilator.log; exit 1; }

clock-stop: $(CLOCK_STOP_BIN)
	$(CLOCK_STOP_BIN) | grep -v '^- '

seeds: $(TB_BIN)
	@for seed in 2 3 4 5 6 7 8 9; do \
	    $(TB_BIN) +seed=$$seed > $(BUILD)/tb-$(VARIANT)/seed-$$seed.log 2>&1 \
	        || { grep -E '^(FAIL|ERROR)' $(BUILD)/tb-$(VARIANT)/seed-$$seed.log; echo "seed $$seed failed"; exit 1; }; \
	    echo "seed $$seed: $$(grep -E '^[0-9]+ passed' $(BUILD)/tb-$(VARIANT)/seed-$$seed.log)"; \
	done

run-expect-fail: $(TB_BIN)
	@if $(TB_BIN) +seed=$(SEED) > $(BUILD)/tb-$(VARIANT)/run.log 2>&1; then \
	    echo "$(VARIANT) was not detected"; exit 1; fi
	@grep -m 3 -E '^(FAIL|ERROR|sdram_model)' $(BUILD)/tb-$(VARIANT)/run.log
	@echo "$(VARIANT) detected"

# ARBITER EQUIVALENCE
# The arbiter is proven equal in every cycle to its version of the reference commit. A copy
# that serves port 1 before port 0 must fail the same proof.
ARBITER_REFERENCE ?= 6d04ec4

equiv:
	sh $(TB)/arbiter_equiv.sh $(RTL_DIR)/mem/dma_arbiter.sv $(BUILD)/equiv $(ARBITER_REFERENCE)

equiv-mutant:
	@mkdir -p $(BUILD)/equiv-mutant
	sed -e 's/if (eligible\[0\])$$/if (eligible[0] \&\& !eligible[1])/' $(RTL_DIR)/mem/dma_arbiter.sv \
	    > $(BUILD)/equiv-mutant/dma_arbiter.sv
	@! cmp -s $(RTL_DIR)/mem/dma_arbiter.sv $(BUILD)/equiv-mutant/dma_arbiter.sv \
	    || { echo "mutation did not apply"; exit 1; }
	@if sh $(TB)/arbiter_equiv.sh $(BUILD)/equiv-mutant/dma_arbiter.sv $(BUILD)/equiv-mutant $(ARBITER_REFERENCE); then \
	    echo "port 1 before port 0 was not detected"; exit 1; fi
	@echo "port 1 before port 0 detected"

# FAULT INJECTION
# The scratch copy of the RTL gets one edit. The target succeeds only when the
# edit applied and the testbench failed.
MUTANT_FILE ?= mem/sdram_ctrl.sv
MUTATION ?=
MUTANT_NAME ?= mutant

mutant:
	@test -n '$(MUTATION)' || { echo "set MUTATION to a sed expression and MUTANT_FILE to the file it edits"; exit 1; }
	rm -rf $(BUILD)/$(MUTANT_NAME)/rtl && mkdir -p $(BUILD)/$(MUTANT_NAME)/rtl
	cp -r $(ROOT)/rtl/common $(ROOT)/rtl/mem $(BUILD)/$(MUTANT_NAME)/rtl/
	sed -i -e '$(MUTATION)' $(BUILD)/$(MUTANT_NAME)/rtl/$(MUTANT_FILE)
	@! cmp -s $(ROOT)/rtl/$(MUTANT_FILE) $(BUILD)/$(MUTANT_NAME)/rtl/$(MUTANT_FILE) \
	    || { echo "mutation did not apply"; exit 1; }
	@diff $(ROOT)/rtl/$(MUTANT_FILE) $(BUILD)/$(MUTANT_NAME)/rtl/$(MUTANT_FILE) || true
	$(MAKE) -f $(TB)/Makefile run-expect-fail RTL_DIR=$(BUILD)/$(MUTANT_NAME)/rtl VARIANT=$(MUTANT_NAME)

mutants:
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=trfc \
	    MUTATION='s/T_RFC            = 10/T_RFC            = 9/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=twr \
	    MUTATION='s/BURST - 1 + T_WR)/BURST - 2 + T_WR)/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=turnaround \
	    MUTATION='s/write_gap <= 4.(BURST + CAS_LATENCY);/write_gap <= 4\x27(BURST + CAS_LATENCY - 1);/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=refresh MUTANT_FILE=mem/mem_top.sv \
	    MUTATION='s/REFRESH_INTERVAL = 1000/REFRESH_INTERVAL = 1045/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=stale-read MUTANT_FILE=mem/dma_read_port.sv \
	    MUTATION='s/assign push = returned \&\& stale == 0/assign push = returned/; s/wire       entry_open   = open\[entry_number\];/wire       entry_open   = 1\x27b1;/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=open-filter MUTANT_FILE=mem/dma_write_port.sv \
	    MUTATION='s/wire word_open = open\[wr_number\];/wire word_open = 1\x27b1;/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=keep-frames MUTANT_FILE=mem/pyramid_write_port.sv \
	    MUTATION='s/KEEP_ON_WRITE_RESET(1.b1)/KEEP_ON_WRITE_RESET(1\x27b0)/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=ready-in-cam-reset MUTANT_FILE=mem/pyramid_write_port.sv \
	    MUTATION='s/assign pyr_ready = fifo_ready \&\& !abort_pending;/assign pyr_ready = (fifo_ready \&\& !abort_pending) || cam_rst;/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=ready-in-core-reset MUTANT_FILE=mem/dma_write_port.sv \
	    MUTATION='s/assign desc_ready = client_ready \&\& client_active;/assign desc_ready = (client_ready \&\& client_active) || client_rst;/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=read-ready-in-core-reset MUTANT_FILE=mem/dma_read_port.sv \
	    MUTATION='s/assign desc_ready = client_ready \&\& client_active;/assign desc_ready = (client_ready \&\& client_active) || client_rst;/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=trigger-window-stages MUTANT_FILE=mem/mem_top.sv \
	    MUTATION='s/cdc_handshake #(.WIDTH(16)) core_trigger_crossing (/cdc_handshake #(.WIDTH(16), .STAGES(3)) core_trigger_crossing (/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=lost-without-out MUTANT_FILE=mem/mem_top.sv \
	    MUTATION='s/assign trigger_lost = trigger_valid \&\& !(core_trigger_ready \&\& out_trigger_ready);/assign trigger_lost = trigger_valid \&\& !core_trigger_ready;/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=kept-in-far-reset MUTANT_FILE=common/cdc_handshake.sv \
	    MUTATION='s/wire dst_clear = dst_rst || dst_peer_reset;/wire dst_clear = dst_peer_reset;/; s/cdc_sync #(.STAGES(STAGES), .RESET_VALUE(1.b1)) dst_peer_sync/cdc_sync #(.STAGES(STAGES)) dst_peer_sync/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=late-grant MUTANT_FILE=mem/dma_arbiter.sv \
	    MUTATION='s/wire still_offered = |(offered \& chosen_mask);/wire still_offered = 1\x27b1;/'
	$(MAKE) -f $(TB)/Makefile mutant MUTANT_NAME=unstaged-count MUTANT_FILE=mem/pyramid_write_port.sv \
	    MUTATION='s/assign available = fifo_available + (FIFO_DEPTH_LOG2 + 1).(staged);/assign available = fifo_available;/'
	$(MAKE) -f $(TB)/Makefile run-expect-fail VARIANT=read-latency TB_PARAMS=-GREAD_LATENCY=9
	$(MAKE) -f $(TB)/Makefile run-expect-fail VARIANT=clock-phase TB_PARAMS=-GSDRAM_PHASE_PS=2000

clean:
	rm -rf $(BUILD)/selftest $(BUILD)/tb-* $(BUILD)/port-reset-* $(BUILD)/clock-stop-* $(BUILD)/trfc $(BUILD)/twr $(BUILD)/turnaround \
	    $(BUILD)/refresh $(BUILD)/stale-read $(BUILD)/open-filter $(BUILD)/keep-frames \
	    $(BUILD)/ready-in-cam-reset $(BUILD)/ready-in-core-reset $(BUILD)/read-ready-in-core-reset \
	    $(BUILD)/trigger-window-stages $(BUILD)/lost-without-out $(BUILD)/kept-in-far-reset $(BUILD)/late-grant \
	    $(BUILD)/unstaged-count $(BUILD)/equiv $(BUILD)/equiv-mutant
