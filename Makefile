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
	out-tb core-tb top-tb-ci crossings top-tb-full top-tb-full-camera-loss top-tb-full-burst top-tb-io-corners top-tb-tools top-tb-prep coverage scenes-short \
	accuracy synth pack pnr ooc mutants FORCE

# CI SET
CI_STAGES := model-tests pins flow-check timing-check-test known-failures-test lint crossings skid-tb band-tb tile-tb mem-tb cam-tb ctrl-tb out-tb core-tb top-tb-ci pack mutants
ci: $(CI_STAGES)

print-ci-stages:
	@echo $(CI_STAGES)

# FULL-SIZE RESULTS
full: accuracy top-tb-full top-tb-full-camera-loss top-tb-full-burst top-tb-io-corners pnr pinring ooc gate-smoke \
	gate-frames four-state coverage

# MODEL
model:
	$(MAKE) -C model BUILD=$(BUILD)/model

model-tests: model
	$(MAKE) -C model/tests run BUILD=$(BUILD)/model-tests MODEL_LIB=$(BUILD)/model/libflowmodel.a

include scenes/scenes.mk

# After top-tb-tools, because both build the scene tools and make full runs them side by side.
accuracy: top-tb-tools
	$(MAKE) scenes-accuracy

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

# CROSSINGS
# The d input of every cdc_sync must come straight from a register, a pin, a PLL lock or a
# constant. The RTL is read as for synthesis and stopped after flatten, so that every cell
# still names its source line.
crossings:
	@mkdir -p $(BUILD)/crossings
	yosys -q -l $(BUILD)/crossings/yosys.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
		read_slang --empty-blackboxes $(CELLS_BB) synth/ecp5_carry_bb.v $(RTL) --top $(SYNTH_TOP); \
		proc; flatten; opt_clean; select $(SYNTH_TOP); write_json -selected $(BUILD)/crossings/flow_top.json"
	python3 scripts/check_crossings.py $(BUILD)/crossings/flow_top.json

# UNIT TESTBENCHES
.PHONY: skid-tb
skid-tb:
	@mkdir -p $(BUILD)/skid
	iverilog -g2012 -o $(BUILD)/skid/skid_tb.vvp tb/skid/skid_tb.sv rtl/common/stream_skid.sv
	vvp -n $(BUILD)/skid/skid_tb.vvp > $(BUILD)/skid/skid.log
	grep -E '^(PASS|FAIL)' $(BUILD)/skid/skid.log; ! grep -q '^FAIL' $(BUILD)/skid/skid.log
	test "$$(grep -c '^PASS' $(BUILD)/skid/skid.log)" -eq 2

band-tb:
	sh tb/band/run.sh

tile-tb: model
	$(MAKE) -C tb/tile run carry equiv

mem-tb:
	$(MAKE) -C tb/mem selftest run

cam-tb: model
	python3 scripts/known_failures.py tests/known_failures.txt --unit cam_tb -- $(MAKE) -f tb/cam/Makefile

ctrl-tb:
	$(MAKE) -f tb/ctrl/Makefile

out-tb: model
	$(MAKE) -C tb/out run

core-tb: model
	$(MAKE) -C tb/core run

# TOP-LEVEL TESTBENCH
top-tb-ci: model
	python3 scripts/known_failures.py tests/known_failures.txt -- $(MAKE) -C tb/top ci

# The stages of make full that run the top-level testbench share its tools, the full-size
# simulator and the expected results, so these are made once, one after the other, before
# the stages run side by side.
TOP_FULL_SCENARIOS := full full_camera_loss full_burst
top-tb-tools: model
	$(MAKE) -C tb/top tools
	$(MAKE) -C tb/top TOOLS_DONE=1 expectations

top-tb-prep: top-tb-tools
	$(foreach s,$(TOP_FULL_SCENARIOS),$(MAKE) -C tb/top TOOLS_DONE=1 FULL_SCENARIO=$(s) \
		$(BUILD)/top-tb/rtl/full/top_tb $(BUILD)/top-tb/expect/$(s)/done &&) true

top-tb-full: top-tb-prep
	$(MAKE) -C tb/top full TOOLS_DONE=1

top-tb-full-camera-loss: top-tb-prep
	$(MAKE) -C tb/top full FULL_SCENARIO=full_camera_loss TOOLS_DONE=1

top-tb-full-burst: top-tb-prep
	$(MAKE) -C tb/top full FULL_SCENARIO=full_burst TOOLS_DONE=1

# The nominal scenario at the corners of the SDRAM interface budget, and outside it
top-tb-io-corners: top-tb-tools
	$(MAKE) -C tb/top io-corners TOOLS_DONE=1

# Line coverage of rtl/ by the short scenarios, against the 90% target
coverage: top-tb-tools
	$(MAKE) -C tb/top coverage TOOLS_DONE=1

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
# Two steps per seed: placement with each search tile in its quadrant (synth/floorplan.py), then
# timing-driven routing with router1, which writes the reports, the SDF and the bitstream. A
# packed netlist loaded again loses its clock constraints, so the routing step gives the five
# clocks their frequencies again before it routes (synth/route_clocks.py), and scripts/check_flow.py
# reads the routing log to see that every clock was timed at the specification's frequency.
# Router2 did not converge on this design, timing-driven or not (runs/pnr-5.md).
$(BUILD)/hash/pnr: $(BUILD)/synth/flow_top.json FORCE
	$(call hash,$(BUILD)/synth/flow_top.json constraints/flow.lpf synth/flow.mk synth/floorplan.py synth/route_clocks.py)

pnr: $(PNR_SEEDS:%=$(BUILD)/pnr/seed-%/report.json)
	status=0; python3 scripts/check_flow.py $(addprefix --report ,$^) \
		$(addprefix --route-log ,$(PNR_SEEDS:%=$(BUILD)/pnr/seed-%/route.log)) || status=1; \
	for seed in $(PNR_SEEDS); do run=$(BUILD)/pnr/seed-$$seed; \
		python3 scripts/check_timing.py --report $$run/report.json --sdf $$run/routed.sdf \
			--netlist $$run/routed.json --log $$run/route.log > $$run/timing.txt || status=1; \
		tail -3 $$run/timing.txt; \
		python3 scripts/unit_resources.py $$run/routed.json > $$run/units.txt || status=1; done; \
	run=$(BUILD)/pnr/seed-$(COMMITTED_SEED); \
	python3 scripts/check_drive.py --config $$run/flow_top.config > $$run/drive.txt || status=1; \
	tail -2 $$run/drive.txt; cat $$run/units.txt; sha256sum $$run/flow_top.bit || status=1; exit $$status

$(BUILD)/pnr/seed-%/placed.json: $(BUILD)/hash/pnr
	@mkdir -p $(@D)
	rm -f $@ $(@D)/report.json
	nextpnr-ecp5 $(DEVICE_FLAGS) $(PLACE_FLAGS) --seed $* --json $(BUILD)/synth/flow_top.json \
		--lpf constraints/flow.lpf --no-route --write $@.part --log $(@D)/place.log --quiet
	mv -f $@.part $@

$(BUILD)/pnr/seed-%/report.json: $(BUILD)/pnr/seed-%/placed.json
	rm -f $@
	-nextpnr-ecp5 $(DEVICE_FLAGS) $(ROUTE_FLAGS) --seed $* --json $< --no-place --lpf constraints/flow.lpf \
		--textcfg $(@D)/flow_top.config --report $(@D)/report.part.json --detailed-timing-report \
		--sdf $(@D)/routed.sdf --write $(@D)/routed.json --log $(@D)/route.log --quiet
	test -f $(@D)/report.part.json || { tail -20 $(@D)/route.log; exit 1; }
	mv -f $(@D)/report.part.json $@
	if [ "$*" = "$(COMMITTED_SEED)" ] && [ -f $(@D)/flow_top.config ]; then \
		ecppack --compress $(@D)/flow_top.config $(@D)/flow_top.bit; fi
	python3 scripts/placement_map.py $(@D)/routed.json $(@D)/placement.png

# OUT-OF-CONTEXT UNIT TIMING
# Every tile is timed, because the stripe position changes the tile's logic. A tile that misses
# does not stop the others.
ooc:
	status=0; for tile in 0 1 2 3; do sh synth/ooc/search_tile.sh 2 full $$tile || status=1; done; \
		exit $$status
	sh synth/ooc/core_top.sh units
	sh synth/ooc/mem_top.sh
	sh synth/ooc/capture.sh
	sh synth/ooc/out_top.sh
	sh synth/ooc/ctrl_top.sh

# PLANTED FAULTS
mutants:
	python3 scripts/mutants.py run

# TIMING CHECKS
.PHONY: timing-check-test
timing-check-test:
	python3 scripts/check_timing.py --self-test --work $(BUILD)/timing

# KNOWN FAILURES GATE
.PHONY: known-failures-test
known-failures-test:
	bash tests/known_failures/run.sh

# GATE-LEVEL SMOKE TEST AND FOUR-STATE RUN
# The netlist and the elaborated design are the short-frame parameter set of rtl/, and both are
# redone when the content of rtl/ or their own commands change. GATE_RTL_DIR and GATE_DIR point
# them at an edited copy of rtl/ for a planted fault.
.PHONY: gate-smoke four-state

GATE_DIR ?= $(BUILD)/gate
GATE_RTL_DIR ?= rtl
GATE_RTL_ALL = $(sort $(wildcard $(GATE_RTL_DIR)/*/*.sv))
GATE_RTL = $(filter %_pkg.sv,$(GATE_RTL_ALL)) $(filter-out %_pkg.sv,$(GATE_RTL_ALL))
GATE_PARAMETERS := ACTIVE_LINES=80 OUTPUT_DELAY=86400 FREE_RUN_PERIOD=235200 R=2
GATE_JOBS := 4
ECP5_SIM := $(shell yosys-config --datdir)/ecp5
GATE_CELLS := $(ROOT)/tb/gate/ecp5_cells.v $(ECP5_SIM)/cells_sim.v
GATE_DUT = $(GATE_DIR)/dut

# The tool models of ODDRX1F and IDDRX1F take no GSR parameter, so it is removed from the netlist.
GATE_SYNTH = read_verilog -lib +/ecp5/cells_sim.v; \
	read_slang --empty-blackboxes $(CELLS_BB) synth/ecp5_carry_bb.v $(GATE_RTL) --top $(SYNTH_TOP) \
	$(addprefix -G ,$(GATE_PARAMETERS)); \
	synth_ecp5 $(SYNTH_FLAGS); \
	tee -q -o $(GATE_DUT)/stat.txt stat -top $(SYNTH_TOP); \
	setparam -unset GSR t:ODDRX1F t:IDDRX1F; \
	rename $(SYNTH_TOP) flow_top_netlist; \
	write_verilog -noattr $(GATE_DUT)/netlist/flow_top_netlist.sv.part

$(GATE_DIR)/hash/netlist: FORCE
	$(call hash,$(GATE_RTL) synth/ecp5_carry_bb.v,$(GATE_SYNTH))

$(GATE_DUT)/netlist/flow_top_netlist.sv: $(GATE_DIR)/hash/netlist
	@mkdir -p $(@D)
	yosys -q -l $(GATE_DUT)/yosys.log -p "$(GATE_SYNTH)"
	mv -f $@.part $@

$(GATE_DUT)/netlist/gate_pkg.sv: $(GATE_DUT)/netlist/flow_top_netlist.sv
	printf 'package gate_pkg;\n$(foreach p,$(GATE_PARAMETERS),  localparam int $(subst =, = ,$(p));\n)endpackage\n' > $@

$(GATE_DUT)/top/flow_top.sv: tb/gate/flow_top.sv
	@mkdir -p $(@D)
	cp $< $@

# Smoke bench on the netlist. The split into small C++ functions and -O1 build it in under half
# the time the flags of the top-level testbench take on these 1.3 million lines.
GATE_VERILATOR := verilator +define+NO_INCLUDES -I$(ECP5_SIM) --build-jobs $(GATE_JOBS) --verilate-jobs $(GATE_JOBS)
GATE_SMOKE_FILES = $(GATE_DUT)/netlist/gate_pkg.sv $(GATE_DUT)/netlist/flow_top_netlist.sv $(GATE_DUT)/top/flow_top.sv \
	$(GATE_CELLS) $(ECP5_MODELS) tb/models/sdram_model.sv tb/gate/smoke_tb.sv

$(GATE_DIR)/smoke/smoke_tb: $(GATE_SMOKE_FILES)
	@mkdir -p $(@D)
	$(GATE_VERILATOR) --binary --timing --top-module smoke_tb --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique --output-split 20000 --output-split-cfuncs 2000 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir $(@D)/obj -o $(@F) $(GATE_SMOKE_FILES) \
		> $(@D)/verilator.log 2>&1 || { tail -40 $(@D)/verilator.log; exit 1; }
	mv -f $(@D)/obj/$(@F) $@

# GATE_SCENARIO names top-level scenarios to run on the netlist after the smoke bench, for
# example nominal. Each takes hours, see the run times in tb/gate/README.md.
# GATE_NETLIST leaves out the testbench's forces and deposits on internal signals, whose names
# the netlist does not keep, so the scenarios that need them fail on the netlist.
GATE_SCENARIO ?=
GATE_TOP_TB = $(MAKE) -C tb/top TOOLS_DONE=1 VARIANT=gate BUILD=$(GATE_DIR)/top-tb RTL_DIR=$(GATE_DUT) EXTRA_RTL="$(GATE_CELLS)" \
	VERILATOR="$(GATE_VERILATOR) --output-split-cfuncs 2000 +define+GATE_NETLIST" WALL_LIMIT=21600 \
	VERILATOR_OPT="OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

gate-smoke: $(GATE_DIR)/smoke/smoke_tb $(if $(GATE_SCENARIO),top-tb-tools)
	@start=$$(date +%s); cd $(GATE_DIR)/smoke && \
		{ timeout 5400 stdbuf -oL ./smoke_tb +verilator+seed+1 +verilator+rand+reset+2 > smoke.log 2>&1 || true; }; \
		echo "wall time $$(( $$(date +%s) - start )) s" >> smoke.log
	@grep -E '^(PASS|FAIL|timing:)' $(GATE_DIR)/smoke/smoke.log || true
	$(foreach s,$(GATE_SCENARIO),$(GATE_TOP_TB) $(GATE_DIR)/top-tb/run/gate/$(s).log;)
	@grep -q '^gate smoke: PASS' $(GATE_DIR)/smoke/smoke.log \
		$(foreach s,$(GATE_SCENARIO),&& grep -q '^scenario .*: PASS' $(GATE_DIR)/top-tb/run/gate/$(s).log) \
		&& result=PASS || result=FAIL; \
		echo "gate-smoke: $$result, $$(grep -h '^gate smoke:' $(GATE_DIR)/smoke/smoke.log | sed 's/^gate smoke: [A-Z]*,* *//')$(if \
		$(GATE_SCENARIO), scenarios $(GATE_SCENARIO)), smoke bench $$(grep -h '^wall time' $(GATE_DIR)/smoke/smoke.log)"; \
		test $$result = PASS

# GATE-LEVEL FRAMES
# The netlist through scenario gate_frames of the top-level testbench, in which camera frames
# 1 and 2 are searched and sent valid. A FAIL line, a missing result line, a non-zero exit
# status and the wall time limit each fail the target. GATE_FRAMES_EXPECT and GATE_FRAMES_RUN
# run the same build against an edited copy of the model results, in a folder of its own.
.PHONY: gate-frames
GATE_FRAMES_WALL_LIMIT ?= 14400
GATE_FRAMES_EXPECT ?= $(GATE_DIR)/top-tb/expect
GATE_FRAMES_RUN ?= $(GATE_DIR)/top-tb/run
GATE_FRAMES_LOG = $(GATE_FRAMES_RUN)/gate/gate_frames.log

gate-frames: $(GATE_DUT)/netlist/gate_pkg.sv $(GATE_DUT)/top/flow_top.sv | top-tb-tools
	@start=$$(date +%s); $(GATE_TOP_TB) build; echo "gate-frames: build wall time $$(( $$(date +%s) - start )) s"
	$(GATE_TOP_TB) WALL_LIMIT=$(GATE_FRAMES_WALL_LIMIT) EXPECT_ROOT=$(GATE_FRAMES_EXPECT) RUN_ROOT=$(GATE_FRAMES_RUN) \
		$(GATE_FRAMES_LOG)
	@grep -E '^(FAIL|exit status)' $(GATE_FRAMES_LOG) | head -40 || true
	@grep -q '^scenario top_gate_frames: PASS' $(GATE_FRAMES_LOG) && grep -q '^exit status 0,' $(GATE_FRAMES_LOG) \
		&& result=PASS || result=FAIL; \
		echo "gate-frames: $$result, $$(grep -h '^scenario top_gate_frames: [A-Z]' $(GATE_FRAMES_LOG) \
		| sed 's/^scenario top_gate_frames: [A-Z]* *//' || echo 'no result line'), $$(grep -h '^exit status' $(GATE_FRAMES_LOG))"; \
		test $$result = PASS

# Four-state run: the RTL elaborated by Yosys without technology mapping, so that every register
# without an initial value in the RTL starts at X in Icarus. FOUR_STATE_INIT=none removes the
# initial values too.
FOUR_STATE_INIT ?= declared
FOUR_STATE_DIR = $(GATE_DIR)/four-state-$(FOUR_STATE_INIT)
FOUR_STATE_ELABORATE = read_verilog -lib +/ecp5/cells_sim.v; \
	read_slang --empty-blackboxes $(CELLS_BB) synth/ecp5_carry_bb.v $(GATE_RTL) --top $(SYNTH_TOP) \
	$(addprefix -G ,$(GATE_PARAMETERS)); \
	hierarchy -top $(SYNTH_TOP); proc; memory_collect; bwmuxmap; \
	setparam -unset GSR t:ODDRX1F t:IDDRX1F; opt_clean; \
	$(if $(filter none,$(FOUR_STATE_INIT)),setattr -unset init w:*;) \
	write_verilog -noattr $(FOUR_STATE_DIR)/flow_top_elaborated.v; \
	select =*; select -del =A:blackbox =A:whitebox =A:lib_whitebox; \
	write_json -selected $(FOUR_STATE_DIR)/flow_top_elaborated.json

$(FOUR_STATE_DIR)/hash: FORCE
	$(call hash,$(GATE_RTL) synth/ecp5_carry_bb.v,$(FOUR_STATE_ELABORATE))

$(FOUR_STATE_DIR)/x_registers.vh: $(FOUR_STATE_DIR)/hash tb/gate/register_probe.py
	yosys -q -l $(@D)/yosys.log -p "$(FOUR_STATE_ELABORATE)"
	python3 tb/gate/register_probe.py $(@D)/flow_top_elaborated.json $@

$(FOUR_STATE_DIR)/four_state_tb.vvp: $(FOUR_STATE_DIR)/x_registers.vh tb/gate/four_state_tb.sv $(ECP5_MODELS)
	iverilog -g2012 -DNO_INCLUDES -I$(ECP5_SIM) -I$(@D) -s four_state_tb -o $@.part tb/gate/four_state_tb.sv \
		$(@D)/flow_top_elaborated.v $(ECP5_MODELS) $(ECP5_SIM)/cells_sim.v
	mv -f $@.part $@

four-state: $(FOUR_STATE_DIR)/four_state_tb.vvp
	@start=$$(date +%s); cd $(FOUR_STATE_DIR) && \
		{ timeout 3600 vvp -n four_state_tb.vvp > four_state.log 2>&1 || true; }; \
		echo "wall time $$(( $$(date +%s) - start )) s" >> four_state.log
	@sed -n '/^Output/,/^flip-flop/p' $(FOUR_STATE_DIR)/four_state.log
	@grep -E '^(FAIL|X on)' $(FOUR_STATE_DIR)/four_state.log || true
	@result=$$(grep -h '^four-state:' $(FOUR_STATE_DIR)/four_state.log || echo 'four-state: FAIL, no result line'); \
		echo "$$result, $$(grep -h '^wall time' $(FOUR_STATE_DIR)/four_state.log)"
	@grep -q '^four-state: PASS' $(FOUR_STATE_DIR)/four_state.log

FORCE:
