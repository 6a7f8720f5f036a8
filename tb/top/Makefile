SHELL := /bin/bash
MAKEFLAGS += --no-print-directory
TB := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT := $(abspath $(TB)/../..)
BUILD ?= $(ROOT)/build/top-tb
CASES := $(ROOT)/tests/cases
FLOWMODEL := $(ROOT)/build/model/flowmodel
MODEL_LIB := $(ROOT)/build/model/libflowmodel.a
SCENEGEN := $(ROOT)/build/scenes/scenegen

# DESIGN UNDER TEST
RTL_DIR ?= $(ROOT)/rtl
EXTRA_RTL ?=
VARIANT ?= rtl
RTL_ALL = $(sort $(wildcard $(RTL_DIR)/*/*.sv)) $(EXTRA_RTL)
RTL_FILES = $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))

TB_FILES := $(TB)/top_tb_pkg.sv $(ROOT)/tb/models/ecp5_io_cells.sv $(ROOT)/tb/models/ecp5_clock_cells.sv \
    $(ROOT)/tb/models/sdram_model.sv $(TB)/sdram_board.sv $(TB)/camera_source.sv $(TB)/camera_loss_check.sv \
    $(TB)/top_tb.sv
TB_CPP := $(TB)/top_tb.cpp $(TB)/stats_check.cpp
TB_INCLUDES := $(TB)/register_checks.svh $(TB)/stats_host.svh $(TB)/reset_host.svh $(TB)/stats_check.h

# Short frames keep the width and the line timing and scale the frame, see README.md
SHORT := ACTIVE_LINES=80 OUTPUT_DELAY=86400 FREE_RUN_PERIOD=235200 CAMERA_LINES=140
FULL  := ACTIVE_LINES=800 OUTPUT_DELAY=384000 FREE_RUN_PERIOD=1680000 CAMERA_LINES=1000

VERILATOR ?= verilator
VERILATOR_OPT ?= OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2
VERILATOR_FLAGS := --cc --exe --build --timing -j 0 --output-split 8000 --top-module top_tb --timescale 1ps/1ps +incdir+$(TB) \
    --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include" -LDFLAGS "$(MODEL_LIB) -pthread" \
    -MAKEFLAGS "$(VERILATOR_OPT)"

SHORT_SCENARIOS := nominal clock_stop lock_drop soft_cam soft_mem soft_core soft_core_done soft_out mem_vblank \
    free_run_return capture_faults frame_wrap reset_release stats stats_ctrl short_blanking close_triggers \
    pll_mem_loss pll_core_loss reset_n_search reset_n_output return_phase return_phase_settle lock_chatter \
    soft_mem_stopped watchdog_race core_reset_trigger locked_gap late_trigger
JOBS ?= 12
WALL_LIMIT ?= 1800
FULL_WALL_LIMIT ?= 21600

.PHONY: all build ci full io-corners coverage coverage-summary mutant expectations clean tools FORCE
all: ci

# TOOLS
tools:
	$(MAKE) -C $(ROOT)/model BUILD=$(ROOT)/build/model
	$(MAKE) -C $(ROOT)/scenes BUILD=$(ROOT)/build/scenes scenes-tools

# Sub-makes that run side by side are given TOOLS_DONE=1, so that only one of them
# builds the tools.
ifeq ($(TOOLS_DONE),)
$(MODEL_LIB) $(FLOWMODEL) $(SCENEGEN): tools
endif

# SIMULATORS
# The coverage variant is the short build with line coverage.
COVERAGE_FLAGS = $(if $(filter coverage,$(VARIANT)),--coverage-line)

define simulator
$(BUILD)/$(VARIANT)/$(1)/top_tb: $(TB_FILES) $(TB_INCLUDES) $(TB_CPP) $(RTL_FILES) | $(MODEL_LIB)
	@test -n "$$(filter %/flow_top.sv,$(RTL_FILES))" || { echo "no flow_top.sv among the RTL files"; exit 1; }
	@mkdir -p $$(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(COVERAGE_FLAGS) --Mdir $$(@D) -o top_tb $(foreach p,$(2),-G$(p)) \
	    $(RTL_FILES) $(TB_FILES) $(TB_CPP) > $$(@D)/verilator.log 2>&1 || { tail -40 $$(@D)/verilator.log; exit 1; }
	@grep -E '^%(Warning|Error)' $$(@D)/verilator.log | head -20 || true
endef

$(eval $(call simulator,short,$(SHORT)))
$(eval $(call simulator,full,$(FULL)))

build: $(BUILD)/$(VARIANT)/short/top_tb

# The sequences and the model's expectations are redone when the source of the scene generator
# or of the model changes, by content, since both tools are built elsewhere.
$(BUILD)/hash/scenegen: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ROOT)/scenes/scenegen.cpp | cut -d' ' -f1 > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi

$(BUILD)/hash/model: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard $(ROOT)/model/src/*) $(wildcard $(ROOT)/model/include/*)) | sha256sum | cut -d' ' -f1 \
	    > $@.new.$$$$; if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi

# SEQUENCES
# A sequence is named SCENE-HEIGHT-FRAMES and made from the scene file of that name.
.SECONDEXPANSION:
$(BUILD)/seq/%.seq: $$(CASES)/$$(word 1,$$(subst -, ,$$*)).scene $(BUILD)/hash/scenegen | $(SCENEGEN)
	@mkdir -p $(@D)
	$(SCENEGEN) --size 1280 $(word 2,$(subst -, ,$*)) --frames $(word 3,$(subst -, ,$*)) $< $(@D)/$*.part \
	    > $(@D)/$*.txt
	rm -f $(@D)/$*.part.truth
	mv -f $(@D)/$*.part.seq $@

# EXPECTED RESULTS
# main is the model with the scenario's events, clean the same without search aborts (the
# lines a frame can send before its search is aborted), alt an accepted alternative outcome.
scenario_key = $(shell awk '$$1 == "$(2)" { print $$2 }' $(CASES)/top_$(1).scenario)
model_options = $(if $(call scenario_key,$(1),texture_threshold),--texture-threshold $(call scenario_key,$(1),texture_threshold)) \
    $(if $(filter 0 1,$(call scenario_key,$(1),control)),--no-temporal) \
    $(if $(call scenario_key,$(1),first_number),--first-number $(call scenario_key,$(1),first_number)) \
    $(if $(call scenario_key,$(1),stats_threshold),--stats-threshold $(call scenario_key,$(1),stats_threshold))
# threshold that STATS_CONTROL takes during the run, the fourth field of stats_threshold_change
changed_threshold = $(shell awk '$$1 == "stats_threshold_change" { print $$4 }' $(CASES)/top_$(1).scenario)

define scenario
$(1)_HEIGHT := $(2)
$(1)_SEQ := $(BUILD)/seq/$$(call scenario_key,$(1),scene)-$(2)-$$(call scenario_key,$(1),frames).seq
$(1)_EVENTS := $(CASES)/top_$(1).events
$(1)_ALT := $(wildcard $(CASES)/top_$(1).alt.events)

$(BUILD)/expect/$(1)/done: $(CASES)/top_$(1).scenario $$($(1)_EVENTS) $$($(1)_ALT) $$($(1)_SEQ) $(BUILD)/hash/model \
    | $(FLOWMODEL)
	rm -rf $$(@D) && mkdir -p $$(@D)
	sed 's/search_abort=[0-9]//' $$($(1)_EVENTS) > $$(@D)/clean.events
	$(FLOWMODEL) run --seq $$($(1)_SEQ) --events $$($(1)_EVENTS) $$(call model_options,$(1)) --out $$(@D)/main \
	    > $$(@D)/main.log
	$(FLOWMODEL) run --seq $$($(1)_SEQ) --events $$(@D)/clean.events $$(call model_options,$(1)) \
	    --out $$(@D)/clean > $$(@D)/clean.log
	$$(if $$($(1)_ALT),$(FLOWMODEL) run --seq $$($(1)_SEQ) --events $$($(1)_ALT) $$(call model_options,$(1)) \
	    --out $$(@D)/alt > $$(@D)/alt.log)
	$$(if $$(call changed_threshold,$(1)),$(FLOWMODEL) run --seq $$($(1)_SEQ) --events $$($(1)_EVENTS) \
	    $$(call model_options,$(1)) --stats-threshold $$(call changed_threshold,$(1)) --out $$(@D)/threshold \
	    > $$(@D)/threshold.log)
	touch $$@

$(RUN_ROOT)/$$(VARIANT)/$(1).log: $(BUILD)/expect/$(1)/done $(BUILD)/$$(VARIANT)/$(3)/top_tb FORCE
	@mkdir -p $$(@D)
	@echo "running $(1) ($$(VARIANT))"
	@cd $$(@D) && start=$$$$(date +%s); \
	    timeout $(4) stdbuf -oL $(BUILD)/$$(VARIANT)/$(3)/top_tb $(PLUSARGS) +scenario=$(CASES)/top_$(1).scenario +seq=$$($(1)_SEQ) \
	    +expect=$(EXPECT_ROOT)/$(1) +coverage=$$(@D)/$(1).dat +verilator+seed+$(SEED) +verilator+rand+reset+2 \
	    > $$@ 2>&1; status=$$$$?; \
	    echo "exit status $$$$status, wall time $$$$(( $$$$(date +%s) - start )) s" >> $$@; \
	    grep -E '^scenario .*: (PASS|FAIL)' $$@ || tail -5 $$@
endef

SEED ?= 1
EXPECT_ROOT ?= $(BUILD)/expect
RUN_ROOT ?= $(BUILD)/run
$(foreach s,$(SHORT_SCENARIOS),$(eval $(call scenario,$(s),80,short,$(WALL_LIMIT))))
FULL_SCENARIO ?= full
$(eval $(call scenario,$(FULL_SCENARIO),800,full,$(FULL_WALL_LIMIT)))
# Short scenarios kept out of ci for the gate-level netlist
GATE_SCENARIOS := gate_frames
$(foreach s,$(GATE_SCENARIOS),$(eval $(call scenario,$(s),80,short,$(WALL_LIMIT))))

expectations: $(SHORT_SCENARIOS:%=$(BUILD)/expect/%/done)

# RUNS
# A scenario passes when its log ends with its PASS line and a zero exit status. The
# counts of the final line are scenarios.
summarize = awk -v variant=$(VARIANT) ' \
    FNR == 1 { name = FILENAME; sub(/.*\//, "", name); sub(/\.log$$/, "", name); result[name] = "FAIL"; \
               reason[name] = "no result line"; order[++count] = name } \
    /^scenario .*: PASS/ { result[name] = "PASS"; reason[name] = "" } \
    /^scenario .*: FAIL/ { reason[name] = $$0 } \
    /^exit status/ { wall[name] = $$0; if ($$3 != "0,") { result[name] = "FAIL"; if (reason[name] == "") reason[name] = $$0 } } \
    END { for (i = 1; i <= count; i++) { n = order[i]; printf "%-16s %s  %s %s\n", n, result[n], wall[n], \
          result[n] == "PASS" ? "" : reason[n]; if (result[n] == "PASS") p++; else f++ } \
          printf "scenarios of the %s build, %d passed and %d failed\n%d passed, %d failed\n", variant, p, f, p, f; \
          exit f ? 1 : 0 }'

ci: $(BUILD)/$(VARIANT)/short/top_tb expectations
	@rm -f $(SHORT_SCENARIOS:%=$(BUILD)/run/$(VARIANT)/%.log)
	-@$(MAKE) -f $(TB)/Makefile -j $(JOBS) --no-print-directory VARIANT=$(VARIANT) TOOLS_DONE=1 \
	    $(SHORT_SCENARIOS:%=$(BUILD)/run/$(VARIANT)/%.log)
	@$(summarize) $(SHORT_SCENARIOS:%=$(BUILD)/run/$(VARIANT)/%.log)

full: $(BUILD)/$(VARIANT)/full/top_tb $(BUILD)/expect/$(FULL_SCENARIO)/done
	-@$(MAKE) -f $(TB)/Makefile --no-print-directory VARIANT=$(VARIANT) FULL_SCENARIO=$(FULL_SCENARIO) \
	    $(BUILD)/run/$(VARIANT)/$(FULL_SCENARIO).log
	@grep -E '^( |PASS|FAIL)' $(BUILD)/run/$(VARIANT)/$(FULL_SCENARIO).log | grep -vE '^PASS' | head -80
	@$(summarize) $(BUILD)/run/$(VARIANT)/$(FULL_SCENARIO).log

# SDRAM BOARD CORNERS
# The nominal scenario on the short build with the SDRAM pad and trace delays (ps) at the corners
# of the interface budget in doc/interface.rst. The two outside corners leave the budget and must
# fail, one on the read setup and one on the read hold.
IO_CORNERS := pad_min_trace_min:2558:100 pad_min_trace_max:2558:850 pad_max_trace_min:2936:100 \
    pad_max_trace_max:2936:850 outside_trace_long:2936:1000 outside_pad_fast:1000:100
IO_CORNER_DIR := $(BUILD)/run/io-corners
corner_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(IO_CORNERS))))

$(IO_CORNER_DIR)/%.log: $(BUILD)/expect/nominal/done $(BUILD)/$(VARIANT)/short/top_tb FORCE
	@mkdir -p $(@D)
	@echo "running nominal at corner $* ($(VARIANT))"
	@cd $(@D) && start=$$(date +%s); \
	    timeout $(WALL_LIMIT) $(BUILD)/$(VARIANT)/short/top_tb +scenario=$(CASES)/top_nominal.scenario \
	    +seq=$(nominal_SEQ) +expect=$(BUILD)/expect/nominal +coverage=$(@D)/$*.dat \
	    +sdram_pad_delay_ps=$(call corner_field,$*,2) +sdram_trace_delay_ps=$(call corner_field,$*,3) \
	    +verilator+seed+$(SEED) +verilator+rand+reset+2 > $@ 2>&1; status=$$?; \
	    echo "exit status $$status, wall time $$(( $$(date +%s) - start )) s" >> $@; \
	    grep -E '^scenario .*: (PASS|FAIL)' $@ || tail -5 $@

io-corners: $(BUILD)/$(VARIANT)/short/top_tb $(BUILD)/expect/nominal/done
	@rm -f $(IO_CORNER_DIR)/*.log
	-@$(MAKE) -f $(TB)/Makefile -j $(JOBS) --no-print-directory VARIANT=$(VARIANT) TOOLS_DONE=1 \
	    $(foreach c,$(IO_CORNERS),$(IO_CORNER_DIR)/$(firstword $(subst :, ,$(c))).log)
	@passed=0; failed=0; for corner in $(IO_CORNERS); do IFS=: read name pad trace <<< "$$corner"; \
	    log=$(IO_CORNER_DIR)/$$name.log; result="no result"; \
	    if ! grep -q "^SDRAM board: pad delay $$pad ps, trace $$trace ps" $$log; then result="delays not applied"; \
	    elif grep -q '^scenario .*: PASS' $$log && grep -q '^exit status 0,' $$log; then result=PASS; \
	    elif grep -q '^scenario .*: FAIL' $$log; then result=FAIL; fi; \
	    case $$name in outside_*) expected=FAIL;; *) expected=PASS;; esac; \
	    if [ "$$result" = $$expected ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    printf '%-20s pad %4s ps, trace %4s ps  %s, expected %s  %s\n' $$name $$pad $$trace "$$result" $$expected \
	        "$$(grep -hE '^(scenario .*: (PASS|FAIL)|exit status)' $$log | tr '\n' ' ')"; \
	    done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# COVERAGE
# Line coverage of rtl/ from the short scenarios, merged over all runs.
COVERAGE_DIR := $(BUILD)/coverage
COVERAGE_TARGET ?= 90

coverage: expectations
	$(MAKE) -f $(TB)/Makefile build VARIANT=coverage
	-@$(MAKE) -f $(TB)/Makefile ci VARIANT=coverage --no-print-directory
	@$(MAKE) -f $(TB)/Makefile coverage-summary --no-print-directory

coverage-summary:
	@mkdir -p $(COVERAGE_DIR)
	verilator_coverage --write-info $(COVERAGE_DIR)/merged.info $(SHORT_SCENARIOS:%=$(BUILD)/run/coverage/%.dat)
	@awk -v rtl=$(RTL_DIR)/ -v target=$(COVERAGE_TARGET) ' \
	    /^SF:/ { file = substr($$0, 4); keep = index(file, rtl) == 1 } \
	    /^DA:/ && keep { split(substr($$0, 4), field, ","); line = file ":" field[1]; \
	                     if (!(line in seen)) { seen[line] = 1; lines[file]++ } \
	                     if (field[2] > 0 && !(line in hit)) { hit[line] = 1; hits[file]++ } } \
	    END { for (f in lines) { name = substr(f, length(rtl) + 1); \
	          printf "%-36s %5d of %5d lines  %5.1f%%\n", name, hits[f], lines[f], 100 * hits[f] / lines[f] | "sort"; \
	          total += lines[f]; covered += hits[f] } close("sort"); \
	          printf "rtl/ line coverage %d of %d lines, %.1f%% against a target of %d%%\n", covered, total, \
	          100 * covered / total, target > "/dev/stderr"; exit 100 * covered < target * total }' \
	    $(COVERAGE_DIR)/merged.info > $(COVERAGE_DIR)/summary.txt 2> $(COVERAGE_DIR)/total.txt; status=$$?; \
	    for file in $(patsubst $(RTL_DIR)/%,%,$(sort $(wildcard $(RTL_DIR)/*/*.sv))); do \
	        grep -q "^$$file " $(COVERAGE_DIR)/summary.txt || printf "%-36s no line coverage points\n" $$file; \
	    done >> $(COVERAGE_DIR)/summary.txt; cat $(COVERAGE_DIR)/total.txt >> $(COVERAGE_DIR)/summary.txt; \
	    rm -f $(COVERAGE_DIR)/total.txt; cat $(COVERAGE_DIR)/summary.txt; exit $$status

# FAULT INJECTION
# Two copies are taken of rtl/ at the same moment, and one of them gets the edit. Both must build. One
# scenario (nominal unless MUTANT_SCENARIO says otherwise) runs on both side by side, and
# the edit counts as detected when its run fails more checks, or stops without its result
# line. The new FAIL lines are listed.
MUTANT_DIR := $(BUILD)/mutant/src
REFERENCE_DIR := $(BUILD)/mutant/reference
MUTANT_FILE ?= out/video_out.sv
MUTATION ?=
MUTANT_SCENARIO ?= nominal
failed_checks = sed -n 's/^scenario .*(\([0-9]*\) checks, \([0-9]*\) failed.*/\2/p' $(1)

mutant:
	@test -n '$(MUTATION)' || { echo "set MUTATION to a sed expression and MUTANT_FILE to the file it edits"; exit 1; }
	rm -rf $(BUILD)/mutant && mkdir -p $(MUTANT_DIR) $(REFERENCE_DIR)
	cp -r $(RTL_DIR)/. $(REFERENCE_DIR)/
	cp -r $(REFERENCE_DIR)/. $(MUTANT_DIR)/
	sed -i -e '$(MUTATION)' $(MUTANT_DIR)/$(MUTANT_FILE)
	@! cmp -s $(REFERENCE_DIR)/$(MUTANT_FILE) $(MUTANT_DIR)/$(MUTANT_FILE) || { echo "mutation did not apply"; exit 1; }
	diff $(REFERENCE_DIR)/$(MUTANT_FILE) $(MUTANT_DIR)/$(MUTANT_FILE) || true
	$(MAKE) -f $(TB)/Makefile expectations
	$(MAKE) -f $(TB)/Makefile $(BUILD)/mutant/short/top_tb RTL_DIR=$(MUTANT_DIR) VARIANT=mutant TOOLS_DONE=1 & \
	    $(MAKE) -f $(TB)/Makefile $(BUILD)/mutant-reference/short/top_tb RTL_DIR=$(REFERENCE_DIR) \
	    VARIANT=mutant-reference TOOLS_DONE=1 & wait
	@test -x $(BUILD)/mutant/short/top_tb || { echo "the edited design did not build"; exit 1; }
	@test -x $(BUILD)/mutant-reference/short/top_tb || { echo "the unedited design did not build"; exit 1; }
	-@$(MAKE) -f $(TB)/Makefile --no-print-directory VARIANT=mutant RTL_DIR=$(MUTANT_DIR) TOOLS_DONE=1 \
	    $(BUILD)/run/mutant/$(MUTANT_SCENARIO).log & \
	    $(MAKE) -f $(TB)/Makefile --no-print-directory VARIANT=mutant-reference RTL_DIR=$(REFERENCE_DIR) \
	    TOOLS_DONE=1 $(BUILD)/run/mutant-reference/$(MUTANT_SCENARIO).log & wait
	@echo "FAIL lines of the edited design that the unedited one does not have:"
	@grep '^FAIL' $(BUILD)/run/mutant/$(MUTANT_SCENARIO).log \
	    | grep -vxF -f <(grep '^FAIL' $(BUILD)/run/mutant-reference/$(MUTANT_SCENARIO).log) | head -20 || true
	@reference=$$($(call failed_checks,$(BUILD)/run/mutant-reference/$(MUTANT_SCENARIO).log)); \
	    edited=$$($(call failed_checks,$(BUILD)/run/mutant/$(MUTANT_SCENARIO).log)); \
	    echo "failed checks: $${reference:-no result line} unedited, $${edited:-no result line} edited"; \
	    if [ -z "$$reference" ]; then echo "the unedited run gave no result"; exit 1; fi; \
	    if [ -z "$$edited" ] || [ "$$edited" -gt "$$reference" ]; then echo "mutant detected"; \
	    else echo "mutant was not detected"; exit 1; fi

clean:
	rm -rf $(BUILD)/rtl $(BUILD)/coverage $(BUILD)/mutant $(BUILD)/mutant-reference $(BUILD)/run $(BUILD)/expect
