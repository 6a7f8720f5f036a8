SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(abspath .)
BUILD := $(ROOT)/build

include synth/flow.mk

RTL_ALL := $(sort $(wildcard rtl/*/*.sv))
RTL := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
ECP5_MODELS := tb/models/ecp5_io_cells.sv tb/models/ecp5_clock_cells.sv

# Rewrites the hash file $@ only when the content of the listed files has changed, so that
# the stages behind it are redone on content and never on dates.
hash = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi


.PHONY: print-ci-stages ci full model model-tests pins pinring flow-check lint band-tb tile-tb mem-tb cam-tb ctrl-tb \
	out-tb core-tb top-tb-ci top-tb-full scenes-short accuracy synth pack pnr ooc mutants FORCE

# CI SET
CI_STAGES := model-tests pins flow-check timing-check-test lint band-tb tile-tb mem-tb cam-tb ctrl-tb out-tb core-tb top-tb-ci pack mutants
ci: $(CI_STAGES)

print-ci-stages:
	@echo $(CI_STAGES)

# FULL-SIZE RESULTS
full: accuracy top-tb-full pnr pinring ooc

# MODEL
model:
	$(MAKE) -C model BUILD=$(BUILD)/model

model-tests: model
	$(MAKE) -C model/tests run BUILD=$(BUILD)/model-tests MODEL_LIB=$(BUILD)/model/libflowmodel.a

include scenes/scenes.mk

accuracy: scenes-accuracy

# PINS AND FLOW SETTINGS
pins:
	python3 scripts/check_pins.py
	bash tests/pins/run.sh

pinring:
	bash tests/pinring/run.sh

flow-check:
	python3 scripts/check_flow.py

# LINT
lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal --timing --top-module flow_top $(ECP5_MODELS) $(RTL) \
		> $(BUILD)/lint/verilator.log 2>&1 || { cat $(BUILD)/lint/verilator.log; exit 1; }
	python3 scripts/check_lint.py $(BUILD)/lint/verilator.log

# UNIT TESTBENCHES
band-tb:
	sh tb/band/run.sh

tile-tb: model
	$(MAKE) -C tb/tile run

mem-tb:
	$(MAKE) -C tb/mem selftest run

cam-tb: model
	$(MAKE) -f tb/cam/Makefile

ctrl-tb:
	$(MAKE) -f tb/ctrl/Makefile

out-tb:
	$(MAKE) -C tb/out run

core-tb: model
	$(MAKE) -C tb/core run

# TOP-LEVEL TESTBENCH
top-tb-ci: model
	python3 scripts/known_failures.py tests/known_failures.txt -- $(MAKE) -C tb/top ci

top-tb-full: model
	$(MAKE) -C tb/top full

# SYNTHESIS
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

SYNTH_SCRIPT = read_verilog -lib +/ecp5/cells_sim.v; \
	read_slang --empty-blackboxes $(CELLS_BB) synth/ecp5_carry_bb.v $(RTL) --top $(SYNTH_TOP); \
	synth_ecp5 $(SYNTH_FLAGS) -json $(BUILD)/synth/flow_top.json.part; \
	tee -o $(BUILD)/synth/stat.txt stat -top $(SYNTH_TOP)

# The script text is hashed with the sources, so that a change of the synthesis settings redoes it
# and a change elsewhere in the flow does not.
$(BUILD)/hash/synth: FORCE
	$(call hash,$(RTL) synth/ecp5_carry_bb.v,$(SYNTH_SCRIPT))

synth: $(BUILD)/synth/flow_top.json

$(BUILD)/synth/flow_top.json: $(BUILD)/hash/synth
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(SYNTH_SCRIPT)"
	mv -f $@.part $@

# PACK (CI): the whole design packed for the device, without placement
pack: $(BUILD)/synth/flow_top.json flow-check
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf constraints/flow.lpf --pack-only \
		--log $(BUILD)/pack/nextpnr.log --quiet
	grep -A40 "Device utilisation" $(BUILD)/pack/nextpnr.log | head -40

# PLACE AND ROUTE (full size, every seed side by side)
$(BUILD)/hash/pnr: $(BUILD)/synth/flow_top.json FORCE
	$(call hash,$(BUILD)/synth/flow_top.json constraints/flow.lpf synth/flow.mk)

pnr: $(PNR_SEEDS:%=$(BUILD)/pnr/seed-%/report.json)
	status=0; python3 scripts/check_flow.py $(addprefix --report ,$^) || status=1; \
	for seed in $(PNR_SEEDS); do run=$(BUILD)/pnr/seed-$$seed; \
		python3 scripts/check_timing.py --report $$run/report.json --sdf $$run/routed.sdf \
			--netlist $$run/routed.json --log $$run/nextpnr.log > $$run/timing.txt || status=1; \
		tail -3 $$run/timing.txt; done; exit $$status

$(BUILD)/pnr/seed-%/report.json: $(BUILD)/hash/pnr
	@mkdir -p $(@D)
	rm -f $@
	-nextpnr-ecp5 $(DEVICE_FLAGS) $(PNR_FLAGS) --seed $* --json $(BUILD)/synth/flow_top.json \
		--lpf constraints/flow.lpf --textcfg $(@D)/flow_top.config --report $(@D)/report.part.json \
		--detailed-timing-report --sdf $(@D)/routed.sdf --write $(@D)/routed.json \
		--log $(@D)/nextpnr.log --quiet
	test -f $(@D)/report.part.json || { tail -20 $(@D)/nextpnr.log; exit 1; }
	mv -f $(@D)/report.part.json $@
	if [ "$*" = "$(COMMITTED_SEED)" ] && [ -f $(@D)/flow_top.config ]; then \
		ecppack --compress $(@D)/flow_top.config $(@D)/flow_top.bit; fi
	python3 scripts/placement_map.py $(@D)/routed.json $(@D)/placement.png

# OUT-OF-CONTEXT UNIT TIMING
ooc:
	sh synth/ooc/search_tile.sh
	sh synth/ooc/capture.sh
	sh synth/ooc/ctrl_top.sh

# PLANTED FAULTS
mutants:
	python3 scripts/mutants.py run

# TIMING CHECKS
.PHONY: timing-check-test
timing-check-test:
	python3 scripts/check_timing.py --self-test --work $(BUILD)/timing

FORCE:
