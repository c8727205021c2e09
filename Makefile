# bilge-srio build and test

SHELL := /bin/bash
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

TOP := bilge_top
RTL_LIST := rtl/sources.f
SIM_LIST := sim/sources.f
LPF := constraints/bilge.lpf
CLOCK_TARGETS := constraints/clock_targets.tsv
RTL_FILES = $(shell sed -e 's://.*::' $(RTL_LIST) 2>/dev/null)
DEVICE := --85k --package CABGA554 --speed 8
export TMPDIR := /tmp
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
# BB, the buffer of the bidirectional I/O register, is not in cells_bb.v, so the installed I/O buffer
# declarations are read first as black boxes. Reading the whole simulation library instead changes the
# mapping of bilge_top.
ECP5_LIBRARY := read_verilog -lib +/lattice/cells_io.vh

# committed seed first, then the three others
SEED ?= 7
OTHER_SEEDS := 1 2 3

# fragments of the other areas
-include model/model.mk
-include tests/model/tests.mk
-include $(sort $(wildcard tests/unit/*/unit.mk))
-include tests/top/top.mk
-include tests/long/long.mk
-include formal/model.mk
-include flow/usb_pins/usb_pins.mk

.PHONY: lint lint-sources lint-verilator lint-yosys synth pack pnr bitstream pnr-seeds \
	pins-check pins-check-negative timing-check-negative unit mutants mutants-draw ci clean

# lint
lint: lint-sources lint-verilator lint-yosys

lint-sources:
	python3 scripts/check_sources.py $(RTL_LIST)

lint-verilator: lint-sources
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module $(TOP) -f $(RTL_LIST) -f $(SIM_LIST)

# Yosys sees the installed ECP5 cell declarations in place of the simulation models.
lint-yosys: lint-sources
	@mkdir -p build/lint
	yosys -q -l build/lint/yosys.log -p "$(ECP5_LIBRARY); read_slang --empty-blackboxes $(ECP5_CELLS) -f $(RTL_LIST) --top $(TOP); hierarchy -check -top $(TOP)"

# synthesis
SYNTH_JSON := build/synth/$(TOP).json

synth: $(SYNTH_JSON)

# Every flip-flop carries the RTL register it implements, for the crossing check. Before flattening, each
# register cell of the frontend drives exactly its own register wire, so the wire's hdlname is copied onto the
# cell and flatten prefixes it with the instance path. synth_ecp5 keeps the attribute down to TRELLIS_FF, where
# it is renamed to rtl_register. The copy is a separate command ahead of synth_ecp5 and the rename comes after
# it, because running synth_ecp5 in pieces changes the LUT mapping. Flip-flops that synthesis builds anew
# (recoded state machines, the output registers of LUT RAM) carry no name.
REGISTER_NAMES_COPY := attrmvcp -copy -attr hdlname t:\$$*dff* w:*
REGISTER_NAMES_KEEP := attrmap -rename hdlname rtl_register t:TRELLIS_FF

$(SYNTH_JSON): $(RTL_LIST) $(RTL_FILES)
	@mkdir -p $(@D)
	yosys -l build/synth/yosys.log -p "$(ECP5_LIBRARY); read_slang --empty-blackboxes $(ECP5_CELLS) -f $(RTL_LIST) --top $(TOP); \
		$(REGISTER_NAMES_COPY); synth_ecp5 -top $(TOP); $(REGISTER_NAMES_KEEP); write_json $@; tee -o build/synth/stat.txt stat"

# logic cells, flip-flops and block RAMs by unit of the requirements' table, by cell name, then the trace
# unit by sub-unit, by RTL file and each sub-unit by RTL file
.PHONY: utilization utilization-negative
utilization: $(SYNTH_JSON)
	python3 scripts/unit_utilization.py --trace-parts $(SYNTH_JSON) | tee build/synth/units.txt; test $${PIPESTATUS[0]} = 0

# A trace cell outside every sub-unit, or a trace flip-flop without an RTL file, must stop the breakdown
# with the cell named.
UTILIZATION_CASES := unattributed:u_aligner.u_trace.u_spare.flag_TRELLIS_FF_Q \
	ff_no_source:u_aligner.u_trace.u_live.slot_TRELLIS_FF_Q

utilization-negative:
	@mkdir -p build/utilization
	python3 scripts/unit_utilization.py --trace-parts tests/cases/utilization_good.json > build/utilization/good.txt
	@for entry in $(UTILIZATION_CASES); do \
		reason=$${entry%%:*}; cell=$${entry#*:}; json=tests/cases/utilization_bad_$$reason.json; \
		python3 scripts/unit_utilization.py --trace-parts $$json > build/utilization/case.txt 2>&1; status=$$?; \
		if [ $$status = 1 ] && grep -q "\[$$reason\]" build/utilization/case.txt \
			&& grep -qF "$$cell" build/utilization/case.txt; \
		then echo "rejected $$json: $$(grep -F "$$cell" build/utilization/case.txt)"; \
		else echo "NOT REJECTED $$json (status $$status, expected [$$reason] naming $$cell)"; \
			cat build/utilization/case.txt; exit 1; fi; \
	done

# packing only, which checks every cell, pin and IO_TYPE against the device
pack: $(SYNTH_JSON) $(LPF)
	@mkdir -p build/pack
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --pack-only --report build/pack/report.json -l build/pack/nextpnr.log -q
	python3 scripts/pack_check.py build/pack/report.json

# place and route, one directory per seed
PNR_DIR = build/pnr/seed$(1)

# The pre-place hook binds the history RAMs, and the post-route hook records the routed delay to every
# clock pin for the hold figures of the summary.
build/pnr/seed%/nextpnr.status: $(SYNTH_JSON) $(LPF) scripts/floorplan.py scripts/clock_pins.py
	@mkdir -p $(@D)
	nextpnr-ecp5 --version > $(@D)/nextpnr.version 2>&1
	CLOCK_PINS=$(@D)/clock_pins.json nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --placer static --seed $* \
		--pre-place scripts/floorplan.py --report $(@D)/report.json --detailed-timing-report --write $(@D)/routed.json \
		--textcfg $(@D)/$(TOP).config --post-route scripts/clock_pins.py -l $(@D)/nextpnr.log -q; \
		echo $$? > $@

pnr: $(call PNR_DIR,$(SEED))/nextpnr.status
	python3 scripts/timing_summary.py $(<D)/report.json --log $(<D)/nextpnr.log --targets $(CLOCK_TARGETS) \
		--clock-pins $(<D)/clock_pins.json --version $(<D)/nextpnr.version | tee $(<D)/summary.txt; test $${PIPESTATUS[0]} = 0
	test "$$(cat $<)" = 0

# Each seed's own summary, with the worst path within each clock, goes to summary.txt in its directory.
pnr-seeds: $(foreach seed,$(SEED) $(OTHER_SEEDS),$(call PNR_DIR,$(seed))/nextpnr.status)
	python3 scripts/timing_summary.py --seeds --write-summaries --targets $(CLOCK_TARGETS) \
		$(foreach seed,$(SEED) $(OTHER_SEEDS),$(call PNR_DIR,$(seed))) | tee build/pnr/seeds.txt; test $${PIPESTATUS[0]} = 0

bitstream: pnr
	@mkdir -p build/bitstream
	ecppack --compress $(call PNR_DIR,$(SEED))/$(TOP).config build/bitstream/$(TOP).bit

# Out-of-context timing of one module at its unit target (receive aligner specification, Clocks), for
# example make ooc-lane_rx. A module with several clocks gives each its own target.
OOC_MHZ ?= 80
OOC_MHZ_sdram_controller := 133
OOC_CLOCKS_capture_logic := capture_clock=167 core_clock=80
OOC_CLOCKS_usb_register_bridge := usb_clock=80 core_clock=80 sdram_clock=133
OOC_CLOCKS_clock_reset := core_clock=80 sdram_clock=133 usb_clock=80
# The FIFO is built with its write side on the SDRAM clock (readout) and with its read side there (trace),
# so both sides are held to the SDRAM target. It is timed in the trace FIFOs' form, with separate resets.
OOC_CLOCKS_async_fifo := write_clock=133 read_clock=133
OOC_PARAMETERS_async_fifo := -G SEPARATE_RESETS=1
# The static placer never legalises the history's flip-flops, which are nearly all it has besides its RAMs
# (its flip-flop overlap stayed at 55% for seven minutes), so the history is placed by the heap placer.
OOC_PLACER_history := heap
# Out of context there are no pads, so the data bus buffer is read as its behavioural model and its tristate
# becomes plain logic, the input delays become wires, and the pin flops lose their I/O-cell placement. The
# pin paths sit in I/O-cell registers and are not what this run times. The capture side cannot be built
# this way at all, because its IDDRX2F cells must sit on their pads, so its fabric logic is timed as
# capture_logic.
OOC_LIBRARY_sdram_controller := sim/ecp5/BB.sv
OOC_PREPARE_sdram_controller := hierarchy -top sdram_controller; proc; flatten; tribuf -formal; \
	attrmap -remove syn_useioff; attrmap -remove ioff_dir;
OOC_LIBRARY_usb_register_bridge := sim/ecp5/BB.sv
OOC_PREPARE_usb_register_bridge := hierarchy -top usb_register_bridge; proc; flatten; \
	techmap -map flow/ooc/delay_bypass.v t:DELAYG; tribuf -formal; attrmap -remove syn_useioff; attrmap -remove ioff_dir;
OOC_TARGET = $(or $(OOC_MHZ_$*),$(OOC_MHZ))

ooc-%: $(RTL_LIST) $(RTL_FILES)
	@mkdir -p build/ooc/$* && rm -f build/ooc/$*/report.json build/ooc/$*/nextpnr.status
	yosys -q -l build/ooc/$*/yosys.log -p "$(if $(OOC_LIBRARY_$*),,$(ECP5_LIBRARY);) read_slang --empty-blackboxes $(ECP5_CELLS) $(OOC_LIBRARY_$*) -f $(RTL_LIST) --top $* $(OOC_PARAMETERS_$*); $(OOC_PREPARE_$*) synth_ecp5 -top $* -json build/ooc/$*/$*.json"
	for clock in $(OOC_CLOCKS_$*); do \
		echo "create_clock -period $$(awk "BEGIN { printf \"%.4f\", 1000 / $${clock#*=} }") -name $${clock%=*} [get_nets $${clock%=*}]"; \
	done > build/ooc/$*/clocks.sdc
	nextpnr-ecp5 $(DEVICE) --json build/ooc/$*/$*.json --out-of-context --freq $(OOC_TARGET) \
		$(if $(OOC_CLOCKS_$*),--sdc build/ooc/$*/clocks.sdc) --placer $(or $(OOC_PLACER_$*),static) --seed $(SEED) \
		--report build/ooc/$*/report.json --detailed-timing-report -l build/ooc/$*/nextpnr.log -q; \
		echo $$? > build/ooc/$*/nextpnr.status
	python3 scripts/timing_summary.py build/ooc/$*/report.json --ooc $(OOC_TARGET) $(addprefix --ooc-clock ,$(OOC_CLOCKS_$*)) \
		| tee build/ooc/$*/summary.txt; test $${PIPESTATUS[0]} = 0
	test "$$(cat build/ooc/$*/nextpnr.status)" = 0

# pins
pins-check: $(LPF) doc/pins.rst
	python3 scripts/pin_check.py $(LPF) --ports rtl/top/$(TOP).sv --plan doc/pins.rst

pins-check-negative:
	scripts/pins_negative.sh

# The summarizer must reject a report that misses a clock, and the planted hold violation.
HOLD_CASE := build/hold_case

$(HOLD_CASE)/nextpnr.status: tests/cases/hold_bad_late_clock.v tests/cases/hold_bad_late_clock.lpf scripts/clock_pins.py
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_verilog tests/cases/hold_bad_late_clock.v; synth_ecp5 -top hold_bad_late_clock -json $(@D)/case.json"
	nextpnr-ecp5 --version > $(@D)/nextpnr.version 2>&1
	CLOCK_PINS=$(@D)/clock_pins.json nextpnr-ecp5 $(DEVICE) --json $(@D)/case.json --lpf tests/cases/hold_bad_late_clock.lpf \
		--placer static --seed $(SEED) --report $(@D)/report.json --detailed-timing-report \
		--post-route scripts/clock_pins.py -l $(@D)/nextpnr.log -q; \
		echo $$? > $@

timing-check-negative: $(HOLD_CASE)/nextpnr.status
	scripts/timing_negative.sh

# clock crossings of a routed run against the crossing table, run after pnr
CROSSINGS := constraints/crossings.tsv

.PHONY: crossing-check crossing-check-negative reset-release-negative

# The pad paths of every I/O-cell register (scripts/pin_paths.py) bound the pin rows: the USB pins with the
# expectations of the USB pin flow, the SDRAM pins with theirs. The hold limit at the pin is the USB budget's;
# the SDRAM read data hold is in the SDRAM budget. make crossing-check CROSSING_SEEDS="7 1 2 3" checks
# several routed seeds.
TOP_PINS_EXPECT := $(USB_PINS_EXPECT) --hold-pads 'usb_.*' \
	--expect 'sdram_dq\[([0-9]|[12][0-9]|3[01])\]=output,tristate,input' \
	--expect 'sdram_(cke|cs_n|ras_n|cas_n|we_n|ba\[[01]\]|address\[([0-9]|1[0-2])\]|dqm\[[0-3]\])=output'
CROSSING_SEEDS ?= $(SEED)

crossing-check: $(CROSSINGS)
	@for seed in $(CROSSING_SEEDS); do \
		dir=$(call PNR_DIR,$$seed); \
		test -s $$dir/routed.json || { echo "seed $$seed: no routed run in $$dir"; exit 1; }; \
		python3 scripts/pin_paths.py $$dir $(TOP_PINS_EXPECT) --json $$dir/pin_paths.json > $$dir/pin_paths.txt \
			|| { tail -n 40 $$dir/pin_paths.txt; exit 1; }; \
		python3 scripts/crossing_check.py $$dir/report.json --log $$dir/nextpnr.log --netlist $$dir/routed.json \
			--table $(CROSSINGS) --pin-paths $$dir/pin_paths.json > $$dir/crossings.txt || { cat $$dir/crossings.txt; exit 1; }; \
		python3 scripts/reset_release.py $$dir $(RESET_RELEASE) > $$dir/reset_release.txt \
			|| { tail -n 40 $$dir/reset_release.txt; exit 1; }; \
		echo "seed $$seed: $$(tail -n 1 $$dir/pin_paths.txt); $$(tail -n 1 $$dir/crossings.txt); $$(tail -n 2 $$dir/reset_release.txt | head -n 1)"; \
	done

# Reset release into the I/O-cell registers. The 55 SDRAM and 13 USB I/O cells are reset from their own
# domain's synchronizer and bounded against the period. The capture side's divider reset reaches the IDDRX2F
# cells from the core clock, and the side sequencer releases it only while the edge clock is stopped.
RESET_RELEASE := --targets $(CLOCK_TARGETS) --expect 68 \
	--sequenced 'u_(left|right)[.]u_logic[.]u_control[.]divider_reset_TRELLIS_FF_Q=released while the edge clock is stopped'

# The routed case must pass and each bad form of it fail for the reason in its name.
RESET_CASE := build/reset_case
RESET_CASE_SOURCES := rtl/top/reset_synchronizer.sv rtl/io/io_output_register.sv rtl/io/io_input_register.sv \
	rtl/io/io_bidirectional_register.sv tests/cases/reset_release_case.sv

$(RESET_CASE)/nextpnr.status: $(RESET_CASE_SOURCES) tests/cases/reset_release_case.lpf scripts/clock_pins.py
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(ECP5_LIBRARY); read_slang --empty-blackboxes $(ECP5_CELLS) $(RESET_CASE_SOURCES) \
		--top reset_release_case; synth_ecp5 -top reset_release_case -json $(@D)/case.json"
	CLOCK_PINS=$(@D)/clock_pins.json nextpnr-ecp5 $(DEVICE) --json $(@D)/case.json --lpf tests/cases/reset_release_case.lpf \
		--placer static --seed $(SEED) --report $(@D)/report.json --detailed-timing-report --write $(@D)/routed.json \
		--post-route scripts/clock_pins.py -l $(@D)/nextpnr.log -q; \
		echo $$? > $@

reset-release-negative: $(RESET_CASE)/nextpnr.status
	test "$$(cat $<)" = 0
	python3 scripts/reset_release.py $(RESET_CASE) --targets tests/cases/reset_release_targets.tsv --expect 2
	@for reason in over_period count through_logic unsequenced no_arrival; do \
		run=$(RESET_CASE); targets=tests/cases/reset_release_targets.tsv; expect=2; \
		case $$reason in \
			over_period) targets=tests/cases/reset_release_fast.tsv ;; \
			count) expect=3 ;; \
			*) run=$(RESET_CASE)/bad_$$reason; python3 tests/cases/reset_release_bad.py $(RESET_CASE) $$run $$reason || exit 1 ;; \
		esac; \
		python3 scripts/reset_release.py $$run --targets $$targets --expect $$expect > $(RESET_CASE)/case.txt; status=$$?; \
		if [ $$status = 1 ] && grep -q "\[$$reason\]" $(RESET_CASE)/case.txt; then echo "rejected $$reason"; \
		else echo "NOT REJECTED $$reason (status $$status)"; exit 1; fi; \
	done

# The good case must pass and every bad case must fail for the reason in its name, the part before any dot,
# and a table row that can match a register it does not name must be refused.
# Every case names its cells through one netlist (tests/cases/crossing_netlist.json), which gives the RTL
# register of each flip-flop. The I/O-cell form of the good case (tests/cases/crossing_io_case.py) is the good
# case with pad paths. The good case itself, whose pin registers nextpnr timed, must fail with pad paths given.
CROSSING_IO := build/crossing/good_io
CROSSING_NETLIST := tests/cases/crossing_netlist.json
CROSSING_CASE = python3 scripts/crossing_check.py $(1) --log $(2) --netlist $(CROSSING_NETLIST) --table $(CROSSINGS)

crossing-check-negative: $(CROSSINGS) $(CROSSING_NETLIST)
	$(call CROSSING_CASE,tests/cases/crossing_good.json,tests/cases/crossing_good.log) > /dev/null
	@mkdir -p build/crossing
	python3 tests/cases/crossing_io_case.py tests/cases/crossing_good $(CROSSING_IO)
	$(call CROSSING_CASE,$(CROSSING_IO).json,$(CROSSING_IO).log) --pin-paths $(CROSSING_IO).pins > /dev/null
	@$(call CROSSING_CASE,tests/cases/crossing_good.json,tests/cases/crossing_good.log) \
		--pin-paths tests/cases/crossing_good.pins > build/crossing/case.txt; status=$$?; \
	if [ $$status = 1 ] && grep -q "\[not_in_io\]" build/crossing/case.txt; then echo "rejected fabric pin registers (not_in_io)"; \
	else echo "NOT REJECTED fabric pin registers (status $$status, expected [not_in_io])"; exit 1; fi
	@python3 scripts/crossing_check.py tests/cases/crossing_good.json --log tests/cases/crossing_good.log \
		--netlist $(CROSSING_NETLIST) --table tests/cases/crossing_bad_wildcard.tsv > build/crossing/case.txt 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q "does not spell out" build/crossing/case.txt; then \
		echo "rejected tests/cases/crossing_bad_wildcard.tsv: $$(cat build/crossing/case.txt)"; \
	else echo "NOT REJECTED tests/cases/crossing_bad_wildcard.tsv (status $$status)"; cat build/crossing/case.txt; exit 1; fi
	@ls tests/cases/crossing_bad_*.json > /dev/null
	@for report in tests/cases/crossing_bad_*.json; do \
		case=$${report%.json}; reason=$${case#tests/cases/crossing_bad_}; reason=$${reason%%.*}; \
		$(call CROSSING_CASE,$$report,$$case.log) > build/crossing/case.txt; \
		status=$$?; \
		if [ $$status = 1 ] && grep -q "\[$$reason\]" build/crossing/case.txt; then \
			echo "rejected $$case ($$reason): $$(grep -m 1 "\[$$reason\]" build/crossing/case.txt)"; \
		else echo "NOT REJECTED $$case (status $$status, expected [$$reason])"; exit 1; fi; \
	done
	@ls tests/cases/crossing_bad_pin_*.pins > /dev/null
	@for pins in tests/cases/crossing_bad_pin_*.pins; do \
		reason=$${pins#tests/cases/crossing_bad_pin_}; reason=$${reason%.pins}; \
		$(call CROSSING_CASE,$(CROSSING_IO).json,$(CROSSING_IO).log) --pin-paths $$pins > build/crossing/case.txt; \
		status=$$?; \
		if [ $$status = 1 ] && grep -q "\[$$reason\]" build/crossing/case.txt; then echo "rejected $$pins ($$reason)"; \
		else echo "NOT REJECTED $$pins (status $$status, expected [$$reason])"; exit 1; fi; \
	done

# routed wires per tile of every routed seed, with the hottest tiles and a load map
.PHONY: routing-load routing-load-negative router-ripups router-ripups-negative

routing-load:
	@runs=$$(ls build/pnr/seed*/routed.json 2>/dev/null); \
	test -n "$$runs" || { echo "routing-load: no routed.json under build/pnr/seed*/"; exit 1; }; \
	for routed in $$runs; do \
		dir=$$(dirname $$routed); \
		python3 scripts/routing_load.py $$routed --png $$dir/routing_load.png > $$dir/routing_load.txt \
			|| { cat $$dir/routing_load.txt; exit 1; }; \
		cat $$dir/routing_load.txt; echo; \
	done

# The good case must pass and every bad case must fail for the reason in its name.
routing-load-negative:
	@mkdir -p build/routing_load
	python3 scripts/routing_load.py tests/cases/routing_load_good.json --png build/routing_load/good.png > /dev/null
	@ls tests/cases/routing_load_bad_*.json > /dev/null
	@for routed in tests/cases/routing_load_bad_*.json; do \
		reason=$${routed#tests/cases/routing_load_bad_}; reason=$${reason%.json}; \
		python3 scripts/routing_load.py $$routed > build/routing_load/case.txt 2>&1; status=$$?; \
		if [ $$status = 1 ] && grep -q "\[$$reason\]" build/routing_load/case.txt; then \
			echo "rejected $$routed: $$(cat build/routing_load/case.txt)"; \
		else echo "NOT REJECTED $$routed (status $$status, expected [$$reason])"; exit 1; fi; \
	done

# Where router1 rips up wires on one seed (RIPUP_SEED), from a run of its own with --debug-router: the same
# placement and route as the seed's place and route, and only the ripup figures are kept of the debug output.
RIPUP_SEED ?= 1
RIPUP_DIR = build/pnr_debug/seed$(RIPUP_SEED)

router-ripups: $(SYNTH_JSON) $(LPF) scripts/floorplan.py scripts/router_ripups.py
	@mkdir -p $(RIPUP_DIR)
	set -o pipefail; nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --placer static --seed $(RIPUP_SEED) \
		--pre-place scripts/floorplan.py --debug-router 2>&1 \
		| python3 scripts/router_ripups.py --keep $(RIPUP_DIR)/info.log > $(RIPUP_DIR)/ripups.txt
	cat $(RIPUP_DIR)/ripups.txt

router-ripups-negative:
	@mkdir -p build/router_ripups
	python3 scripts/router_ripups.py < tests/cases/router_ripups_good.log > /dev/null
	@for log in tests/cases/router_ripups_bad_*.log; do \
		reason=$${log#tests/cases/router_ripups_bad_}; reason=$${reason%.log}; \
		python3 scripts/router_ripups.py < $$log > build/router_ripups/case.txt 2>&1; status=$$?; \
		if [ $$status = 1 ] && grep -q "\[$$reason\]" build/router_ripups/case.txt; then \
			echo "rejected $$log: $$(cat build/router_ripups/case.txt)"; \
		else echo "NOT REJECTED $$log (status $$status, expected [$$reason])"; exit 1; fi; \
	done

# unit tests from the fragments
UNIT_NAMES := $(sort $(patsubst tests/unit/%/unit.mk,%,$(wildcard tests/unit/*/unit.mk)))

unit:
	@test -n "$(UNIT_NAMES)" || { echo "unit: no tests/unit/*/unit.mk found"; exit 1; }
	$(MAKE) -k --no-print-directory $(addprefix unit-,$(UNIT_NAMES))

# planted bugs
mutants:
	scripts/run_mutants.sh

mutants-draw:
	python3 scripts/mutate.py draw $(MUTANT_DRAW)

# checks seen to fail on their planted bad inputs
NEGATIVES := crossing-check-negative reset-release-negative routing-load-negative test-model-negative \
	unit-capture-planted unit-capture-release-negative unit-deskew-negative unit-trace-planted utilization-negative \
	release-summary-negative eye-check-negative router-ripups-negative
NEGATIVES += train-long-figures-negative sim-taps-kept-negative sim-register-edge-negative sim-known-misses-negative

# the release summary of the parts that run beside place and route, on good and bad logs
.PHONY: release-summary-negative
release-summary-negative:
	scripts/release_summary_negative.sh

.PHONY: negatives
negatives:
	$(MAKE) -k --no-print-directory $(NEGATIVES)

ci:
	scripts/ci.sh

# full-size runs of a release, outside CI, from a clean checkout; the summary is build/release/summary.txt
.PHONY: release
release:
	bash scripts/release.sh

clean:
	rm -rf build/lint build/synth build/pack build/pnr build/bitstream build/ooc build/mutants build/ci build/utilization \
		build/routing_load
