# Top-level testbench: Verilator runs, netlist smoke run, four-state run and line coverage

ifndef MODEL_SOURCES
include model/model.mk
endif

TB_BUILD := build/top
TB_SOURCES := tests/sim/sdram_model.sv tests/top/usb_fifo_chip.sv tests/top/tb_top.sv
TB_INCLUDES := tests/top/lane_eye.svh tests/top/trace_checks.svh tests/top/held_checks.svh tests/top/core_reset_checks.svh \
	tests/top/read_wait_checks.svh tests/top/training_checks.svh tests/top/training_cases.svh tests/top/training_requests.svh
TB_INCLUDES += tests/top/training_figures.svh
TB_INCLUDES += tests/top/taps_kept_checks.svh
TB_INCLUDES += tests/top/register_edge_checks.svh
TB_INCLUDES += tests/top/training_clock_stop.svh
TB_INCLUDES += tests/top/bridge_sync_queued.svh
TB_INCLUDES += tests/top/training_timed.svh
TB_INCLUDES += tests/top/training_hold.svh
TB_INCLUDES += tests/top/training_tap_time.svh
TB_SCENARIOS := tests/top/scenarios.txt
TB_RUNNER := tests/top/run_scenarios.sh
TB_RTL_FILES = $(shell sed -e 's://.*::' rtl/sources.f sim/sources.f 2>/dev/null)
SIM_JOBS ?= 8
SIM_TIMEOUT ?= 1800

# Power-up training of the short and long builds: 8 tested taps (step 16), 128-block windows and a lock limit
# of 512 block times, the worst slip search. An attempt's settling run of 64 blocks must end within that limit,
# so a failing tap costs 8 + 512 + 128 + 512 block times with the guard before the second attempt and 8 for the
# move, a sweep with a failing lane at every tested tap takes 9,344 columns and the link starts within 9,344 +
# 3,736 columns. Every case's events wait CASE_DELAY metaframes of 1,024 columns so that they fall after that.
TB_TRAINING := -GTRAIN_STEP_RESET=16 -GTRAIN_WINDOW_RESET=128 -GTRAIN_LOCK_LIMIT=512
export CASE_DELAY ?= 14

# Lane launch delays of the far end (+lane_delays), drawn per case across more than one UI, so that tap 0
# samples some lanes of each side on a transition and every case needs its power-up training. LANE_DELAYS=0
# keeps every lane centred on its clock.
export LANE_DELAYS ?= 1
export SIM_PLUSARGS ?=

TB_VERILATOR_FLAGS := --binary --timing -O3 --x-assign fast --x-initial fast $(TB_TRAINING) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module tb_top -Itests/top \
	-CFLAGS "-std=c++17 -I$(abspath model/include)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1"

TB_BINARY := $(TB_BUILD)/verilator/Vtb_top
TB_COVERAGE_BINARY := $(TB_BUILD)/coverage/Vtb_top

.PHONY: sim sim-long sim-netlist sim-cells sim-icarus coverage sim-build trace-long eye-check-negative sim-eye-negative

sim-build: $(TB_BINARY)

$(TB_BINARY): $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL_FILES) rtl/sources.f sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f rtl/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim: $(TB_BINARY)
	bash $(TB_RUNNER) $(TB_BINARY) $(TB_SCENARIOS) short $(SIM_JOBS) $(TB_BUILD)/short $(SIM_TIMEOUT)

sim-long: $(TB_BINARY)
	bash $(TB_RUNNER) $(TB_BINARY) $(TB_SCENARIOS) long $(SIM_JOBS) $(TB_BUILD)/long 14400

# Trace captures of 200 metaframes with their rates, outside CI
trace-long: $(TB_BINARY)
	bash $(TB_RUNNER) $(TB_BINARY) tests/top/scenarios_trace_long.txt long 2 $(TB_BUILD)/trace-long 14400
	grep -h "live capture of\|MB/s\|TRACE CHECK" $(TB_BUILD)/trace-long/*.log

include tests/top/train_long.mk
include tests/top/training_keep.mk

# Register reads timed during the history drains of trace_read_wait (three lanes) and trace_lane4_read_wait
# (four lanes), with the longest wait of each kind against the worked bound. A four-lane capture then runs
# against a bound of 0.25 ms and expects READ_DATA from the next word, and both checks must report it.
READ_WAIT_CASES := trace_read_wait trace_lane4_read_wait
READ_WAIT_BUILD := $(TB_BUILD)/read_wait

.PHONY: trace-read-wait

trace-read-wait: $(TB_BINARY)
	@rm -rf $(READ_WAIT_BUILD)
	@status=0; \
	for name in $(READ_WAIT_CASES); do \
		ONLY=$$name bash $(TB_RUNNER) $(TB_BINARY) $(TB_SCENARIOS) short 1 $(READ_WAIT_BUILD)/$$name $(SIM_TIMEOUT) \
			|| status=1; \
	done; \
	grep -h "read wait, " $(foreach name,$(READ_WAIT_CASES),$(READ_WAIT_BUILD)/$(name)/$(name).log) \
		| sed -e 's/^[0-9.]* ps //' | tee $(READ_WAIT_BUILD)/figures.txt; \
	test "$$(grep -c "longest READ_DATA wait" $(READ_WAIT_BUILD)/figures.txt)" = 2 && test $$status = 0
	! $(TB_BINARY) +scn=tests/cases/clean_link.scn +action=trace +extra_columns=0 +case_delay=$(CASE_DELAY) +run_name=read_wait_negative \
		+log_dir=$(READ_WAIT_BUILD) +trace_mode=lane +trace_lanes=10AF05 +trace_trigger=register +trace_live_slots=200 \
		+trace_read_wait=1 +trace_read_wait_bound_ns=250000 +trace_read_wait_expect_offset=1 \
		> $(READ_WAIT_BUILD)/negative.log 2>&1
	grep -m1 "VIOLATION capture 1, READ_DATA released 1 history words into the drain waited 0\.2[5-9][0-9] ms, longer than the bound of 0\.25 ms" \
		$(READ_WAIT_BUILD)/negative.log
	grep -m1 "VIOLATION capture 1, READ_DATA released 1 history words into the drain: answered 00 [0-9a-f]*, the SDRAM holds" \
		$(READ_WAIT_BUILD)/negative.log

# Line coverage of rtl/ over the short scenarios
$(TB_COVERAGE_BINARY): $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL_FILES) rtl/sources.f sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) --coverage-line -Mdir $(@D) -o Vtb_top -j 2 \
		-f rtl/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

coverage: $(TB_COVERAGE_BINARY)
	rm -rf $(TB_BUILD)/coverage/runs
	COVERAGE=1 bash $(TB_RUNNER) $(TB_COVERAGE_BINARY) $(TB_SCENARIOS) short $(SIM_JOBS) $(TB_BUILD)/coverage/runs \
		$(SIM_TIMEOUT) || true
	verilator_coverage --write-info $(TB_BUILD)/coverage/coverage.info $(TB_BUILD)/coverage/runs/*.dat
	python3 tests/top/line_coverage.py $(TB_BUILD)/coverage/coverage.info rtl/ 90

# Four-state run in Icarus: no unknown control output after reset
TB_ICARUS := $(TB_BUILD)/icarus/tb_xcheck.vvp

$(TB_ICARUS): tests/top/tb_xcheck.sv $(TB_RTL_FILES) rtl/sources.f sim/sources.f
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s tb_xcheck $(TB_RTL_FILES) tests/top/tb_xcheck.sv

sim-icarus: $(TB_ICARUS)
	vvp -n $(TB_ICARUS) | tee $(TB_BUILD)/icarus/run.log
	grep -q "^XCHECK PASSED" $(TB_BUILD)/icarus/run.log

# Smoke scenario on the synthesized netlist, ECP5 cells from tests/top/cells/. Yosys writes every
# parameter of the I/O and clock primitives, including defaults that the simulation models leave
# out, so those defaults are removed before the netlist is written. The flat gate-level C++ is
# compiled at -O1 in small functions, because -O2 takes most of an hour.
TB_NETLIST := $(TB_BUILD)/netlist/bilge_top_netlist.v
TB_NETLIST_BINARY := $(TB_BUILD)/netlist/verilator/Vtb_top
TB_CELLS := $(sort $(wildcard tests/top/cells/*.v))
TB_NETLIST_SCENARIO ?= clean_link

# Aligner, capture sides, clock and reset block and bridge keep their hierarchy, so the
# testbench reaches the same ports as in the RTL run.
TB_ECP5_BLACKBOXES = $(shell yosys-config --datdir)/ecp5/cells_bb.v

$(TB_NETLIST): $(TB_RTL_FILES) rtl/sources.f
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_verilog -lib +/lattice/cells_io.vh; read_slang --keep-hierarchy --empty-blackboxes $(TB_ECP5_BLACKBOXES) \
		-f rtl/sources.f --top bilge_top $(TB_TRAINING); hierarchy -top bilge_top; \
		setattr -mod -set keep_hierarchy 1 aligner\$$* capture_side\$$* clock_reset\$$* usb_register_bridge\$$*; \
		synth_ecp5 -top bilge_top; tee -o $(@D)/stat.txt stat; \
		setparam -unset GSR t:IDDRX2F t:CLKDIVF t:ECLKSYNCB; \
		setparam -unset CLKOP_TRIM_DELAY -unset CLKOP_TRIM_POL -unset CLKOS_TRIM_DELAY -unset CLKOS_TRIM_POL \
			-unset INT_LOCK_STICKY -unset PLL_LOCK_DELAY -unset PLL_LOCK_MODE -unset REFIN_RESET -unset SYNC_ENABLE t:EHXPLLL; \
		write_verilog -noattr $@"

$(TB_NETLIST_BINARY): $(TB_NETLIST) $(TB_CELLS) $(TB_SOURCES) $(TB_INCLUDES) sim/sources.f $(MODEL_SOURCES)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) +define+TB_NETLIST --output-split-cfuncs 500 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
		-Mdir $(@D) -o Vtb_top -j 2 -f sim/sources.f $(TB_CELLS) $(TB_NETLIST) $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

# Cell models against a small design that uses each of them
TB_CELL_CHECK := $(TB_BUILD)/cells/cell_check_tb

$(TB_CELL_CHECK): tests/top/cell_check_design.sv tests/top/cell_check_tb.sv $(TB_CELLS) rtl/common/ram_dual_port.sv rtl/common/ram_lut_async.sv
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang tests/top/cell_check_design.sv rtl/common/ram_dual_port.sv \
		rtl/common/ram_lut_async.sv --top cell_check_design; synth_ecp5 -top cell_check_design; \
		rename cell_check_design cell_check_netlist; write_verilog -noattr $(@D)/cell_check_netlist.v"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module cell_check_tb \
		-Mdir $(@D)/obj -o cell_check_tb -j 2 tests/top/cell_check_tb.sv tests/top/cell_check_design.sv \
		$(@D)/cell_check_netlist.v rtl/common/ram_dual_port.sv rtl/common/ram_lut_async.sv $(TB_CELLS) \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/cell_check_tb $@

sim-cells: $(TB_CELL_CHECK)
	$(TB_CELL_CHECK) | tee $(TB_BUILD)/cells/run.log
	grep -q "^CELL CHECK PASSED" $(TB_BUILD)/cells/run.log

sim-netlist: sim-cells $(TB_NETLIST_BINARY)
	ONLY=$(TB_NETLIST_SCENARIO) bash $(TB_RUNNER) $(TB_NETLIST_BINARY) $(TB_SCENARIOS) short 1 $(TB_BUILD)/netlist/run \
		$(SIM_TIMEOUT)

# The sequence-complement scenarios on a copy of the RTL that does not check the complement. Both
# must fail there, the relock case over its limit and the start-up case on a wrong metaframe.
TB_NEGATIVE := $(TB_BUILD)/marker_negative
TB_NEGATIVE_BINARY := $(TB_NEGATIVE)/verilator/Vtb_top

.PHONY: sim-marker-negative

$(TB_NEGATIVE)/sources.f: $(TB_RTL_FILES) rtl/sources.f
	rm -rf $(TB_NEGATIVE)/rtl
	mkdir -p $(TB_NEGATIVE)
	cp -r rtl $(TB_NEGATIVE)/rtl
	sed -i -e "s/assign sequence_good = payload\[57:48\] == ~payload\[31:22\];/assign sequence_good = 1'b1;/" \
		$(TB_NEGATIVE)/rtl/lane/lane_rx.sv
	sed -i -e 's/ && entry\[57:48\] == ~entry\[31:22\]//' $(TB_NEGATIVE)/rtl/map/lane_map.sv
	! cmp -s rtl/lane/lane_rx.sv $(TB_NEGATIVE)/rtl/lane/lane_rx.sv
	! cmp -s rtl/map/lane_map.sv $(TB_NEGATIVE)/rtl/map/lane_map.sv
	! grep -n "57:48" $(TB_NEGATIVE)/rtl/lane/lane_rx.sv $(TB_NEGATIVE)/rtl/map/lane_map.sv
	sed -e 's:^rtl/:$(TB_NEGATIVE)/rtl/:' rtl/sources.f > $@

$(TB_NEGATIVE_BINARY): $(TB_NEGATIVE)/sources.f $(TB_SOURCES) sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f $(TB_NEGATIVE)/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim-marker-negative: $(TB_NEGATIVE_BINARY)
	bash tests/top/marker_negative.sh $(TB_NEGATIVE_BINARY) $(TB_SCENARIOS) $(TB_NEGATIVE)/run $(SIM_TIMEOUT)

# marker_follow_held on a copy of the RTL whose width control never refuses a follow. Lane 3 then
# moves onto the number that lane 5 keeps, and the map check must report the duplicate.
TB_MAP_NEGATIVE := $(TB_BUILD)/map_negative
TB_MAP_NEGATIVE_BINARY := $(TB_MAP_NEGATIVE)/verilator/Vtb_top

.PHONY: sim-map-negative

$(TB_MAP_NEGATIVE)/sources.f: $(TB_RTL_FILES) rtl/sources.f
	rm -rf $(TB_MAP_NEGATIVE)/rtl
	mkdir -p $(TB_MAP_NEGATIVE)
	cp -r rtl $(TB_MAP_NEGATIVE)/rtl
	sed -i -e "s/^\( *refused\[lane\] = \)follow\[lane\] && .*;$$/\11'b0;/" $(TB_MAP_NEGATIVE)/rtl/map/lane_map.sv
	grep -q "^ *refused\[lane\] = 1'b0;$$" $(TB_MAP_NEGATIVE)/rtl/map/lane_map.sv
	sed -e 's:^rtl/:$(TB_MAP_NEGATIVE)/rtl/:' rtl/sources.f > $@

$(TB_MAP_NEGATIVE_BINARY): $(TB_MAP_NEGATIVE)/sources.f $(TB_SOURCES) $(TB_INCLUDES) sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f $(TB_MAP_NEGATIVE)/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim-map-negative: $(TB_MAP_NEGATIVE_BINARY)
	ONLY=marker_follow_held bash $(TB_RUNNER) $(TB_MAP_NEGATIVE_BINARY) $(TB_SCENARIOS) short 1 $(TB_MAP_NEGATIVE)/run \
		$(SIM_TIMEOUT) | tee $(TB_MAP_NEGATIVE)/result.txt
	! grep -q "^PASS marker_follow_held" $(TB_MAP_NEGATIVE)/result.txt
	grep -m1 "VIOLATION map check: lane [0-9]* holds logical lane 5, which another lane holds" \
		$(TB_MAP_NEGATIVE)/run/marker_follow_held.log

# trace_wrap_sync on a copy of the RTL whose live packer sends its sync word one word early. The FIFO
# check of the bench must report the sync word at word 254.
TB_SYNC_NEGATIVE := $(TB_BUILD)/sync_negative
TB_SYNC_NEGATIVE_BINARY := $(TB_SYNC_NEGATIVE)/verilator/Vtb_top

.PHONY: sim-sync-negative

$(TB_SYNC_NEGATIVE)/sources.f: $(TB_RTL_FILES) rtl/sources.f
	rm -rf $(TB_SYNC_NEGATIVE)/rtl
	mkdir -p $(TB_SYNC_NEGATIVE)
	cp -r rtl $(TB_SYNC_NEGATIVE)/rtl
	sed -i -e "s/sync_due <= out_word == FRAME_LAST_WORD;/sync_due <= out_word == 8'd253;/" \
		$(TB_SYNC_NEGATIVE)/rtl/trace/trace_packer.sv
	grep -q "sync_due <= out_word == 8'd253;" $(TB_SYNC_NEGATIVE)/rtl/trace/trace_packer.sv
	sed -e 's:^rtl/:$(TB_SYNC_NEGATIVE)/rtl/:' rtl/sources.f > $@

$(TB_SYNC_NEGATIVE_BINARY): $(TB_SYNC_NEGATIVE)/sources.f $(TB_SOURCES) $(TB_INCLUDES) sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f $(TB_SYNC_NEGATIVE)/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim-sync-negative: $(TB_SYNC_NEGATIVE_BINARY)
	ONLY=trace_wrap_sync bash $(TB_RUNNER) $(TB_SYNC_NEGATIVE_BINARY) $(TB_SCENARIOS) short 1 $(TB_SYNC_NEGATIVE)/run \
		$(SIM_TIMEOUT) | tee $(TB_SYNC_NEGATIVE)/result.txt
	! grep -q "^PASS trace_wrap_sync" $(TB_SYNC_NEGATIVE)/result.txt
	grep -m1 "live FIFO word 254 of a wrap stream tagged 08" $(TB_SYNC_NEGATIVE)/run/trace_wrap_sync.log

# trace_lane4_width_map_drops on a copy of the RTL that asks for record 3 in phase 7, whose fields then come
# from the next slot because the slot register reloads at the end of phase 7. The trace check must report a
# live slot whose records differ from the slots the bench saw.
TB_PHASE7_NEGATIVE := $(TB_BUILD)/phase7_negative
TB_PHASE7_NEGATIVE_BINARY := $(TB_PHASE7_NEGATIVE)/verilator/Vtb_top

.PHONY: sim-phase7-negative sim-framing-negative sim-aim-negative

$(TB_PHASE7_NEGATIVE)/sources.f: $(TB_RTL_FILES) rtl/sources.f
	rm -rf $(TB_PHASE7_NEGATIVE)/rtl
	mkdir -p $(TB_PHASE7_NEGATIVE)
	cp -r rtl $(TB_PHASE7_NEGATIVE)/rtl
	sed -i -e "s/^      3'd5:    unit\[267:201\] <= lane_record;$$/      3'd0:    unit[267:201] <= lane_record;/" \
		$(TB_PHASE7_NEGATIVE)/rtl/trace/trace_capture.sv
	grep -q "^      3'd0:    unit\[267:201\] <= lane_record;$$" $(TB_PHASE7_NEGATIVE)/rtl/trace/trace_capture.sv
	sed -e 's:^rtl/:$(TB_PHASE7_NEGATIVE)/rtl/:' rtl/sources.f > $@

$(TB_PHASE7_NEGATIVE_BINARY): $(TB_PHASE7_NEGATIVE)/sources.f $(TB_SOURCES) $(TB_INCLUDES) sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f $(TB_PHASE7_NEGATIVE)/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim-phase7-negative: $(TB_PHASE7_NEGATIVE_BINARY)
	ONLY=trace_lane4_width_map_drops bash $(TB_RUNNER) $(TB_PHASE7_NEGATIVE_BINARY) $(TB_SCENARIOS) short 1 \
		$(TB_PHASE7_NEGATIVE)/run $(SIM_TIMEOUT) | tee $(TB_PHASE7_NEGATIVE)/result.txt
	! grep -q "^PASS trace_lane4_width_map_drops" $(TB_PHASE7_NEGATIVE)/result.txt
	grep -m1 "^TRACE MISMATCH .*record 3" $(TB_PHASE7_NEGATIVE)/run/trace_lane4_width_map_drops.log

# trace_lane4_hold_drops on a copy of the RTL that shows three-lane units in TRACE_STATUS bit 6, reads
# TRACE_LANES bit 20 back as 0 and sends the gap record one bit short. The bench must report all three.
TB_FRAMING_NEGATIVE := $(TB_BUILD)/framing_negative
TB_FRAMING_NEGATIVE_BINARY := $(TB_FRAMING_NEGATIVE)/verilator/Vtb_top

$(TB_FRAMING_NEGATIVE)/sources.f: $(TB_RTL_FILES) rtl/sources.f
	rm -rf $(TB_FRAMING_NEGATIVE)/rtl
	mkdir -p $(TB_FRAMING_NEGATIVE)
	cp -r rtl $(TB_FRAMING_NEGATIVE)/rtl
	sed -i -e "s/1'b0, four_lanes, wrap, mode,/1'b0, 1'b0, wrap, mode,/" \
		-e "s/{11'd0, four_lanes_setting, pattern_lane_setting, lanes_setting}/{12'd0, pattern_lane_setting, lanes_setting}/" \
		$(TB_FRAMING_NEGATIVE)/rtl/trace/trace_registers.sv
	sed -i -e "s/live_piece_length = gap_phase ? 7'd3 :/live_piece_length = gap_phase ? 7'd2 :/" \
		$(TB_FRAMING_NEGATIVE)/rtl/trace/trace_capture.sv
	grep -q "1'b0, 1'b0, wrap, mode," $(TB_FRAMING_NEGATIVE)/rtl/trace/trace_registers.sv
	grep -q "{12'd0, pattern_lane_setting, lanes_setting}" $(TB_FRAMING_NEGATIVE)/rtl/trace/trace_registers.sv
	grep -q "live_piece_length = gap_phase ? 7'd2 :" $(TB_FRAMING_NEGATIVE)/rtl/trace/trace_capture.sv
	sed -e 's:^rtl/:$(TB_FRAMING_NEGATIVE)/rtl/:' rtl/sources.f > $@

$(TB_FRAMING_NEGATIVE_BINARY): $(TB_FRAMING_NEGATIVE)/sources.f $(TB_SOURCES) $(TB_INCLUDES) sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f $(TB_FRAMING_NEGATIVE)/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim-framing-negative: $(TB_FRAMING_NEGATIVE_BINARY)
	ONLY=trace_lane4_hold_drops bash $(TB_RUNNER) $(TB_FRAMING_NEGATIVE_BINARY) $(TB_SCENARIOS) short 1 \
		$(TB_FRAMING_NEGATIVE)/run $(SIM_TIMEOUT) | tee $(TB_FRAMING_NEGATIVE)/result.txt
	! grep -q "^PASS trace_lane4_hold_drops" $(TB_FRAMING_NEGATIVE)/result.txt
	grep -m1 "VIOLATION capture 1: TRACE_STATUS [0-9a-f]* shows three-lane units" $(TB_FRAMING_NEGATIVE)/run/trace_lane4_hold_drops.log
	grep -m1 "VIOLATION TRACE_LANES reads 0000af05 after a write of 0010af05" $(TB_FRAMING_NEGATIVE)/run/trace_lane4_hold_drops.log
	grep -m1 "VIOLATION live stream: " $(TB_FRAMING_NEGATIVE)/run/trace_lane4_hold_drops.log

# trace_lane4_width_map_drops with its hold windows aimed every 3,000 slots instead of 3,072, so they miss the
# width changes by 72 slots and more. The bench must report that no drop ended in a slot that changed the
# width or lane map.
sim-aim-negative: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/aim_negative
	! $(TB_BINARY) +scn=tests/cases/width_map_changes.scn +action=trace +extra_columns=0 +case_delay=$(CASE_DELAY) +run_name=aim_negative \
		+lane_delays=$(LANE_DELAYS) \
		+log_dir=$(TB_BUILD)/aim_negative +trace_mode=lane +trace_lanes=103501 +trace_trigger=width \
		+trace_live_slots=300 +trace_hold=1 +trace_hold_aim=3000 +trace_hold_aims=4 +usb_stall=0 \
		> $(TB_BUILD)/aim_negative/run.log 2>&1
	grep -m1 "VIOLATION capture 1: no drop ended in a slot that changed the width or lane map" \
		$(TB_BUILD)/aim_negative/run.log

# trace_lane4_wrap_sync_gap with every hold window aimed half a frame late, so that no gap record starts a
# frame. The bench must report that no sync word named a gap record.
sim-sync-gap-negative: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/sync_gap_negative
	! $(TB_BINARY) +scn=tests/cases/clean_link.scn +action=trace +extra_columns=0 +case_delay=$(CASE_DELAY) +run_name=sync_gap_negative \
		+lane_delays=$(LANE_DELAYS) \
		+log_dir=$(TB_BUILD)/sync_gap_negative +trace_mode=lane +trace_lanes=10AF05 +trace_trigger=register \
		+trace_live_slots=400 +trace_wrap=1 +trace_hold=1 +trace_sync_gap=1 +trace_sync_gap_aim_off=8160 +usb_stall=0 \
		> $(TB_BUILD)/sync_gap_negative/run.log 2>&1
	grep -m1 "VIOLATION capture 1: 0 sync words named a gap record, 1 were asked for" \
		$(TB_BUILD)/sync_gap_negative/run.log

# trace_lane4_wrap_sync_gap on a copy of the RTL whose live packer gets the slot before the current one with the
# pieces of a gap record, so that a sync word that names a gap record gives the slot of the last unit before it
# instead of the unit after it. The framing check of the bench must report that sync word.
TB_SYNC_SLOT_NEGATIVE := $(TB_BUILD)/sync_slot_negative
TB_SYNC_SLOT_NEGATIVE_BINARY := $(TB_SYNC_SLOT_NEGATIVE)/verilator/Vtb_top

.PHONY: sim-sync-gap-negative sim-sync-slot-negative

$(TB_SYNC_SLOT_NEGATIVE)/sources.f: $(TB_RTL_FILES) rtl/sources.f
	rm -rf $(TB_SYNC_SLOT_NEGATIVE)/rtl
	mkdir -p $(TB_SYNC_SLOT_NEGATIVE)
	cp -r rtl $(TB_SYNC_SLOT_NEGATIVE)/rtl
	sed -i -e "s/^    .piece_slot   (event_mode ? 32'd0 : live_number),$$/    .piece_slot   (event_mode ? 32'd0 : live_number - 32'(gap_phase)),/" \
		$(TB_SYNC_SLOT_NEGATIVE)/rtl/trace/trace_capture.sv
	grep -q "^    .piece_slot   (event_mode ? 32'd0 : live_number - 32'(gap_phase)),$$" \
		$(TB_SYNC_SLOT_NEGATIVE)/rtl/trace/trace_capture.sv
	sed -e 's:^rtl/:$(TB_SYNC_SLOT_NEGATIVE)/rtl/:' rtl/sources.f > $@

$(TB_SYNC_SLOT_NEGATIVE_BINARY): $(TB_SYNC_SLOT_NEGATIVE)/sources.f $(TB_SOURCES) $(TB_INCLUDES) sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f $(TB_SYNC_SLOT_NEGATIVE)/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim-sync-slot-negative: $(TB_SYNC_SLOT_NEGATIVE_BINARY)
	ONLY=trace_lane4_wrap_sync_gap bash $(TB_RUNNER) $(TB_SYNC_SLOT_NEGATIVE_BINARY) $(TB_SCENARIOS) short 1 \
		$(TB_SYNC_SLOT_NEGATIVE)/run $(SIM_TIMEOUT) | tee $(TB_SYNC_SLOT_NEGATIVE)/result.txt
	! grep -q "^PASS trace_lane4_wrap_sync_gap" $(TB_SYNC_SLOT_NEGATIVE)/result.txt
	grep -m1 "VIOLATION live stream: sync word of frame [0-9]* gives offset [0-9]* and slot [0-9]*, the first record of the frame starts at [0-9]* with slot [0-9]*" \
		$(TB_SYNC_SLOT_NEGATIVE)/run/trace_lane4_wrap_sync_gap.log

# clean_link on a copy of the RTL whose core register crossing flips its address bit 0 while the request is
# out. The held-field check of the bench must report the changed core request.
TB_HELD_NEGATIVE := $(TB_BUILD)/held_negative
TB_HELD_NEGATIVE_BINARY := $(TB_HELD_NEGATIVE)/verilator/Vtb_top

.PHONY: sim-held-negative

$(TB_HELD_NEGATIVE)/sources.f: $(TB_RTL_FILES) rtl/sources.f
	rm -rf $(TB_HELD_NEGATIVE)/rtl
	mkdir -p $(TB_HELD_NEGATIVE)
	cp -r rtl $(TB_HELD_NEGATIVE)/rtl
	sed -i -e "s/^  assign register_address    = start_address;$$/  assign register_address    = start_address ^ {15'd0, acknowledge_sync[0] != request_toggle};/" \
		$(TB_HELD_NEGATIVE)/rtl/bridge/register_crossing.sv
	grep -q "start_address ^ {15'd0, acknowledge_sync\[0\] != request_toggle};" $(TB_HELD_NEGATIVE)/rtl/bridge/register_crossing.sv
	sed -e 's:^rtl/:$(TB_HELD_NEGATIVE)/rtl/:' rtl/sources.f > $@

$(TB_HELD_NEGATIVE_BINARY): $(TB_HELD_NEGATIVE)/sources.f $(TB_SOURCES) $(TB_INCLUDES) sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f $(TB_HELD_NEGATIVE)/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim-held-negative: $(TB_HELD_NEGATIVE_BINARY)
	ONLY=clean_link bash $(TB_RUNNER) $(TB_HELD_NEGATIVE_BINARY) $(TB_SCENARIOS) short 1 $(TB_HELD_NEGATIVE)/run \
		$(SIM_TIMEOUT) | tee $(TB_HELD_NEGATIVE)/result.txt
	! grep -q "^PASS clean_link" $(TB_HELD_NEGATIVE)/result.txt
	grep -m1 "held fields: core request changed" $(TB_HELD_NEGATIVE)/run/clean_link.log

# trace_reset_core_live on a copy of the RTL whose SDRAM controller takes an even beat's word without
# looking at the FIFO's valid flag, so the burst that a core reset cuts writes the stale head on. The
# bench must report the live pointer behind the cut.
TB_CUT_NEGATIVE := $(TB_BUILD)/core_reset_negative
TB_CUT_NEGATIVE_BINARY := $(TB_CUT_NEGATIVE)/verilator/Vtb_top

.PHONY: sim-core-reset-negative

$(TB_CUT_NEGATIVE)/sources.f: $(TB_RTL_FILES) rtl/sources.f
	rm -rf $(TB_CUT_NEGATIVE)/rtl
	mkdir -p $(TB_CUT_NEGATIVE)
	cp -r rtl $(TB_CUT_NEGATIVE)/rtl
	sed -i -e "s/burst_take = burst_head_valid \&\& !burst_head\[WORD_FIRST\];/burst_take = !burst_head[WORD_FIRST];/" \
		$(TB_CUT_NEGATIVE)/rtl/sdram/sdram_controller.sv
	grep -q "burst_take = !burst_head\[WORD_FIRST\];" $(TB_CUT_NEGATIVE)/rtl/sdram/sdram_controller.sv
	sed -e 's:^rtl/:$(TB_CUT_NEGATIVE)/rtl/:' rtl/sources.f > $@

$(TB_CUT_NEGATIVE_BINARY): $(TB_CUT_NEGATIVE)/sources.f $(TB_SOURCES) $(TB_INCLUDES) sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f $(TB_CUT_NEGATIVE)/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim-core-reset-negative: $(TB_CUT_NEGATIVE_BINARY)
	ONLY=trace_reset_core_live bash $(TB_RUNNER) $(TB_CUT_NEGATIVE_BINARY) $(TB_SCENARIOS) short 1 $(TB_CUT_NEGATIVE)/run \
		$(SIM_TIMEOUT) | tee $(TB_CUT_NEGATIVE)/result.txt
	! grep -q "^PASS trace_reset_core_live" $(TB_CUT_NEGATIVE)/result.txt
	grep -m1 "live: [0-9]* of the [0-9]* words below the pointer differ from the stream" $(TB_CUT_NEGATIVE)/run/trace_reset_core_live.log

# The eye check passes the good cases and rejects every bad case for the reason in its name. The cases
# come from tests/top/make_eye_cases.py.
eye-check-negative:
	@mkdir -p $(TB_BUILD)
	python3 tests/top/eye_check.py tests/cases/eye_good_*.log
	@ls tests/cases/eye_bad_*.log > /dev/null
	@for log in tests/cases/eye_bad_*.log; do \
		reason=$${log#tests/cases/eye_bad_}; reason=$${reason%.log}; \
		python3 tests/top/eye_check.py $$log > $(TB_BUILD)/eye_case.txt 2>&1; status=$$?; \
		if [ $$status = 1 ] && grep -q "\[$$reason\]" $(TB_BUILD)/eye_case.txt; then \
			echo "rejected $$log: $$(cat $(TB_BUILD)/eye_case.txt)"; \
		else echo "NOT REJECTED $$log (status $$status, expected [$$reason])"; exit 1; fi; \
	done

# clean_link with sixteen lane delays that all sample cleanly at tap 0, and the testbench's eye moved 600 ps
# off the far end. The end-of-run check must report a lane whose IDDRX2F disagrees with the eye.
TB_EYE_DELAYS := 0,150,300,450,1450,1600,1750,1900,3450,3600,3750,3900,70,220,370,520

sim-eye-negative: $(TB_BINARY)
	@mkdir -p $(TB_BUILD)/eye_negative
	! $(TB_BINARY) +scn=tests/cases/clean_link.scn +action=none +extra_columns=0 +case_delay=$(CASE_DELAY) +run_name=eye_negative \
		+log_dir=$(TB_BUILD)/eye_negative +lane_delay_ps=$(TB_EYE_DELAYS) +eye_skew_ps=600 \
		> $(TB_BUILD)/eye_negative/run.log 2>&1
	grep -m1 "VIOLATION lane [0-9]* samples on a transition at tap [0-9]*, but its IDDRX2F took no random bit there" \
		$(TB_BUILD)/eye_negative/run.log
	grep -m1 "VIOLATION training check: lane [0-9]* chose tap [0-9]*, outside the band" $(TB_BUILD)/eye_negative/run.log
	grep -m1 "VIOLATION training check: lane [0-9]* EYE_MAP tap [0-9]* " $(TB_BUILD)/eye_negative/run.log

# The power-up training cases on their bad inputs. A copy of the RTL takes the faults of
# tests/top/planted_training.sed and the unit test's planted_no_retry.sed, and train_eye_cut, train_no_eye,
# train_bit_errors, train_bit_slip, train_core_reset and train_clock_stop_early must fail there for their own
# reason. train_tap_20ps
# and train_tap_30ps run on the design with the testbench's eye told 25 ps taps (+eye_tap_ps), and the capture
# word check, which takes each lane's lag from that eye, must report them. All run with the drawn lane delays.
TB_TRAINING_NEGATIVE := $(TB_BUILD)/training_negative
TB_TRAINING_NEGATIVE_BINARY := $(TB_TRAINING_NEGATIVE)/verilator/Vtb_top
TB_TRAINING_PLANTED := tests/top/planted_training.sed tests/unit/training/planted_no_retry.sed

.PHONY: sim-training-negative

$(TB_TRAINING_NEGATIVE)/sources.f: $(TB_RTL_FILES) rtl/sources.f $(TB_TRAINING_PLANTED)
	rm -rf $(TB_TRAINING_NEGATIVE)/rtl
	mkdir -p $(TB_TRAINING_NEGATIVE)
	cp -r rtl $(TB_TRAINING_NEGATIVE)/rtl
	sed $(foreach planted,$(TB_TRAINING_PLANTED),-f $(planted)) rtl/capture/eye_training.sv \
		> $(TB_TRAINING_NEGATIVE)/rtl/capture/eye_training.sv
	test "$$(diff rtl/capture/eye_training.sv $(TB_TRAINING_NEGATIVE)/rtl/capture/eye_training.sv | grep -c '^>')" = 4
	sed -e 's:^rtl/:$(TB_TRAINING_NEGATIVE)/rtl/:' rtl/sources.f > $@

$(TB_TRAINING_NEGATIVE_BINARY): $(TB_TRAINING_NEGATIVE)/sources.f $(TB_SOURCES) $(TB_INCLUDES) sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f $(TB_TRAINING_NEGATIVE)/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim-training-negative: $(TB_BINARY) $(TB_TRAINING_NEGATIVE_BINARY)
	@rm -rf $(TB_TRAINING_NEGATIVE)/run $(TB_TRAINING_NEGATIVE)/eye
	@mkdir -p $(TB_TRAINING_NEGATIVE)
	grep -E '^(train_eye_cut|train_no_eye|train_bit_errors|train_bit_slip|train_core_reset|train_clock_stop_early) ' $(TB_SCENARIOS) \
		> $(TB_TRAINING_NEGATIVE)/planted.txt
	grep -E '^train_tap_[0-9]+ps ' $(TB_SCENARIOS) | sed -e 's/$$/ +eye_tap_ps=25/' > $(TB_TRAINING_NEGATIVE)/eye.txt
	test "$$(wc -l < $(TB_TRAINING_NEGATIVE)/planted.txt)" = 6 && test "$$(wc -l < $(TB_TRAINING_NEGATIVE)/eye.txt)" = 2
	! LANE_DELAYS=1 bash $(TB_RUNNER) $(TB_TRAINING_NEGATIVE_BINARY) $(TB_TRAINING_NEGATIVE)/planted.txt short $(SIM_JOBS) \
		$(TB_TRAINING_NEGATIVE)/run $(SIM_TIMEOUT)
	! LANE_DELAYS=1 bash $(TB_RUNNER) $(TB_BINARY) $(TB_TRAINING_NEGATIVE)/eye.txt short $(SIM_JOBS) \
		$(TB_TRAINING_NEGATIVE)/eye $(SIM_TIMEOUT)
	! grep -q '^PASS' $(TB_TRAINING_NEGATIVE)/run/results.txt $(TB_TRAINING_NEGATIVE)/eye/results.txt
	grep -m1 "VIOLATION training check: lane \(6\|13\) truncated 0 failed 0, the eye gives 1 and 0" \
		$(TB_TRAINING_NEGATIVE)/run/train_eye_cut.log
	grep -m1 "VIOLATION training check: *left side failed lanes 00, the eyes give 20" $(TB_TRAINING_NEGATIVE)/run/train_no_eye.log
	grep -m1 "VIOLATION training check: lane 4 EYE_MAP tap 48 failed" $(TB_TRAINING_NEGATIVE)/run/train_bit_errors.log
	grep -m1 "VIOLATION training check: lane 2 EYE_MAP tap 48 failed" $(TB_TRAINING_NEGATIVE)/run/train_bit_slip.log
	grep -m1 "VIOLATION sweep_at line 4: after the pause the left side went to state 6 at tap 48" \
		$(TB_TRAINING_NEGATIVE)/run/train_core_reset.log
	grep -m1 "VIOLATION clock stop: TRAIN_STATUS of the left side reads [0-9a-f]*, expected UNTRAINED and abandoned after one sweep with every lane failed" \
		$(TB_TRAINING_NEGATIVE)/run/train_clock_stop_early.log
	grep -m1 "VIOLATION [0-9]* capture word(s) differ from the far end's bits" $(TB_TRAINING_NEGATIVE)/eye/train_tap_20ps.log
	grep -m1 "VIOLATION [0-9]* capture word(s) differ from the far end's bits" $(TB_TRAINING_NEGATIVE)/eye/train_tap_30ps.log

# The training request cases and train_clock_stop_partial on a copy of the RTL with four planted faults: a
# register page that refuses no request, a tap write that leaves the hand-written flag clear, a retrain that
# goes on when the other side's clock stops, and a trained side that sweeps again when its clock returns. Each
# case must fail on its own.
TB_REQUEST_NEGATIVE := $(TB_BUILD)/request_negative
TB_REQUEST_NEGATIVE_BINARY := $(TB_REQUEST_NEGATIVE)/verilator/Vtb_top
TB_REQUEST_NEGATIVE_CASES := train_retrain_refused train_tap_write_outside train_other_side_stop train_clock_stop_partial

.PHONY: sim-request-negative sim-train-aim-negative

$(TB_REQUEST_NEGATIVE)/sources.f: $(TB_RTL_FILES) rtl/sources.f tests/unit/training/planted_clock_return.sed
	rm -rf $(TB_REQUEST_NEGATIVE)/rtl
	mkdir -p $(TB_REQUEST_NEGATIVE)
	cp -r rtl $(TB_REQUEST_NEGATIVE)/rtl
	sed -i -e "s/^  assign decode_refused        = stage_write && .*;$$/  assign decode_refused        = 1'b0;/" \
		$(TB_REQUEST_NEGATIVE)/rtl/capture/training_registers.sv
	sed -i -e "s/^\( *\)lane_hand_written\[written_lane\] <= 1'b1;$$/\1lane_hand_written[written_lane] <= 1'b0;/" \
		-e "s/^  assign abandon_back    = sweeping && .*;$$/  assign abandon_back    = 1'b0;/" \
		-f tests/unit/training/planted_clock_return.sed $(TB_REQUEST_NEGATIVE)/rtl/capture/eye_training.sv
	grep -q "assign decode_refused        = 1'b0;" $(TB_REQUEST_NEGATIVE)/rtl/capture/training_registers.sv
	grep -q "lane_hand_written\[written_lane\] <= 1'b0;" $(TB_REQUEST_NEGATIVE)/rtl/capture/eye_training.sv
	grep -q "assign abandon_back    = 1'b0;" $(TB_REQUEST_NEGATIVE)/rtl/capture/eye_training.sv
	grep -q "else if (retrain || own_clock_stage == 2'b01)" $(TB_REQUEST_NEGATIVE)/rtl/capture/eye_training.sv
	sed -e 's:^rtl/:$(TB_REQUEST_NEGATIVE)/rtl/:' rtl/sources.f > $@

$(TB_REQUEST_NEGATIVE_BINARY): $(TB_REQUEST_NEGATIVE)/sources.f $(TB_SOURCES) $(TB_INCLUDES) sim/sources.f $(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(@D) -o Vtb_top -j 2 \
		-f $(TB_REQUEST_NEGATIVE)/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

sim-request-negative: $(TB_REQUEST_NEGATIVE_BINARY)
	@rm -rf $(TB_REQUEST_NEGATIVE)/run
	@for name in $(TB_REQUEST_NEGATIVE_CASES); do \
		ONLY=$$name bash $(TB_RUNNER) $(TB_REQUEST_NEGATIVE_BINARY) $(TB_SCENARIOS) short 1 $(TB_REQUEST_NEGATIVE)/run \
			$(SIM_TIMEOUT) > $(TB_REQUEST_NEGATIVE)/$$name.result & \
	done; wait
	cat $(foreach name,$(TB_REQUEST_NEGATIVE_CASES),$(TB_REQUEST_NEGATIVE)/$(name).result)
	! grep -q "^PASS" $(foreach name,$(TB_REQUEST_NEGATIVE_CASES),$(TB_REQUEST_NEGATIVE)/$(name).result)
	grep -m1 "VIOLATION retrain request 2: TRAIN_CONTROL answered 00, the case wants 04" \
		$(TB_REQUEST_NEGATIVE)/run/train_retrain_refused.log
	grep -m1 "VIOLATION tap write of lane 11 to tap 62: LANE_TRAINING reads [0-9a-f]*, expected [0-9a-f]* (the tap, hand-written" \
		$(TB_REQUEST_NEGATIVE)/run/train_tap_write_outside.log
	grep -m1 "VIOLATION left side TRAIN_STATUS reads [0-9a-f]* at the end, the case expects state 3, partial 0, abandoned 1" \
		$(TB_REQUEST_NEGATIVE)/run/train_other_side_stop.log
	grep -m1 "VIOLATION the left side left TRAINED after keeping its partial taps" \
		$(TB_REQUEST_NEGATIVE)/run/train_clock_stop_partial.log

# train_retrain_side with its aimed reads let go a core cycle late. The bench must report both reads in the
# second cycle after the move.
TB_AIM_NEGATIVE := $(TB_BUILD)/train_aim_negative

sim-train-aim-negative: $(TB_BINARY)
	@mkdir -p $(TB_AIM_NEGATIVE)
	! $(TB_BINARY) +scn=tests/cases/train_retrain_side.scn +action=none +extra_columns=0 +case_delay=$(CASE_DELAY) \
		+run_name=train_retrain_side +lane_delays=$(LANE_DELAYS) +log_dir=$(TB_AIM_NEGATIVE) +usb_stall=0 \
		+train_aim_right=0000 +train_aim_retrain=1 +train_aim_late_ps=16667 > $(TB_AIM_NEGATIVE)/run.log 2>&1
	grep -m1 "VIOLATION right power-up sweep: the read of 0000 reached the core 1 cycles after the right side's move ended" \
		$(TB_AIM_NEGATIVE)/run.log
	grep -m1 "VIOLATION retrain of the left side: the read of 0802 reached the core 1 cycles after the left side's move ended" \
		$(TB_AIM_NEGATIVE)/run.log

# The listed-miss verdict on good and bad result lists: it must pass the good list and reject a listed case
# that passes, one that fails for another reason or with a second violation, an unlisted failure, an
# unparsed line and an empty run.
KNOWN_MISS_CASES := tests/cases/known_misses

.PHONY: sim-known-misses-negative

sim-known-misses-negative:
	python3 tests/top/known_misses.py $(KNOWN_MISS_CASES)/good_results.txt $(KNOWN_MISS_CASES)/list.txt
	@for bad in $(KNOWN_MISS_CASES)/bad_*.txt; do \
		if python3 tests/top/known_misses.py $$bad $(KNOWN_MISS_CASES)/list.txt > /dev/null; then \
			echo "known_misses.py passed $$bad"; exit 1; \
		fi; \
		echo "rejected $$bad"; \
	done
