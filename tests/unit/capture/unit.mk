# Capture sides and clock_reset under Verilator

UNIT_CAPTURE_BUILD := build/unit-capture
UNIT_CAPTURE_RTL := rtl/common/ram_lut_async.sv rtl/top/reset_synchronizer.sv rtl/top/bit_synchronizer.sv \
  rtl/top/reset_request.sv rtl/top/clock_reset.sv rtl/capture/capture_fifo.sv rtl/capture/side_control.sv \
  rtl/capture/capture_logic.sv rtl/capture/capture_side.sv
UNIT_CAPTURE_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-BLKSEQ --top-module capture_tb

.PHONY: unit-capture unit-capture-planted unit-capture-release-negative unit-capture-timing

unit-capture:
	mkdir -p $(UNIT_CAPTURE_BUILD)
	verilator $(UNIT_CAPTURE_FLAGS) -Mdir $(UNIT_CAPTURE_BUILD)/obj -f sim/sources.f $(UNIT_CAPTURE_RTL) \
	  tests/unit/capture/capture_tb.sv
	$(UNIT_CAPTURE_BUILD)/obj/Vcapture_tb | tee $(UNIT_CAPTURE_BUILD)/run.log
	grep -q "^[0-9]* passed, 0 failed" $(UNIT_CAPTURE_BUILD)/run.log

# The same test on a copy of the gearing with two nibbles swapped must fail.
unit-capture-planted:
	mkdir -p $(UNIT_CAPTURE_BUILD)/planted
	sed 's/{capture_bits\[lane\], gear_word\[lane\]\[15:4\]}/{gear_word[lane][15:12], capture_bits[lane], gear_word[lane][11:4]}/' \
	  rtl/capture/capture_logic.sv > $(UNIT_CAPTURE_BUILD)/planted/capture_logic.sv
	! cmp -s rtl/capture/capture_logic.sv $(UNIT_CAPTURE_BUILD)/planted/capture_logic.sv
	verilator $(UNIT_CAPTURE_FLAGS) -Mdir $(UNIT_CAPTURE_BUILD)/planted/obj -f sim/sources.f \
	  $(filter-out rtl/capture/capture_logic.sv,$(UNIT_CAPTURE_RTL)) $(UNIT_CAPTURE_BUILD)/planted/capture_logic.sv \
	  tests/unit/capture/capture_tb.sv
	! $(UNIT_CAPTURE_BUILD)/planted/obj/Vcapture_tb > $(UNIT_CAPTURE_BUILD)/planted/run.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(UNIT_CAPTURE_BUILD)/planted/run.log
	@echo "planted gearing fault caught"

# The same test on a sequencer that never stops the edge clock must fail the divider release check.
unit-capture-release-negative:
	mkdir -p $(UNIT_CAPTURE_BUILD)/release
	sed 's/edge_clock_stop <= state_next == EDGE_STOP || state_next == DIVIDER_RELEASE;/edge_clock_stop <= 1'"'"'b0;/' \
	  rtl/capture/side_control.sv > $(UNIT_CAPTURE_BUILD)/release/side_control.sv
	! cmp -s rtl/capture/side_control.sv $(UNIT_CAPTURE_BUILD)/release/side_control.sv
	verilator $(UNIT_CAPTURE_FLAGS) -Mdir $(UNIT_CAPTURE_BUILD)/release/obj -f sim/sources.f \
	  $(filter-out rtl/capture/side_control.sv,$(UNIT_CAPTURE_RTL)) $(UNIT_CAPTURE_BUILD)/release/side_control.sv \
	  tests/unit/capture/capture_tb.sv
	! $(UNIT_CAPTURE_BUILD)/release/obj/Vcapture_tb > $(UNIT_CAPTURE_BUILD)/release/run.log
	grep -q "^FAIL divider released while the edge clock is stopped" $(UNIT_CAPTURE_BUILD)/release/run.log
	@echo "divider release with a running edge clock caught"

# Capture logic alone, out of context, at 167 MHz on the capture clock and 80 MHz on the core clock
unit-capture-timing:
	mkdir -p $(UNIT_CAPTURE_BUILD)/timing
	yosys -q -l $(UNIT_CAPTURE_BUILD)/timing/synth.log -p "read_slang --top capture_logic \
	  rtl/common/ram_lut_async.sv rtl/top/reset_synchronizer.sv rtl/top/bit_synchronizer.sv \
	  rtl/capture/capture_fifo.sv rtl/capture/side_control.sv rtl/capture/capture_logic.sv; \
	  synth_ecp5 -top capture_logic -json $(UNIT_CAPTURE_BUILD)/timing/capture_logic.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	  --json $(UNIT_CAPTURE_BUILD)/timing/capture_logic.json --sdc tests/unit/capture/capture_ooc.sdc \
	  --report $(UNIT_CAPTURE_BUILD)/timing/report.json -l $(UNIT_CAPTURE_BUILD)/timing/pnr.log
	grep -E "Max frequency|Max delay|TRELLIS_(COMB|FF|RAMW):" $(UNIT_CAPTURE_BUILD)/timing/pnr.log
