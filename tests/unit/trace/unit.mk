# Trace capture unit tests under Verilator: trace_capture with the history store, and the aligner's
# register window and history read port

UNIT_TRACE_BUILD := build/unit-trace
UNIT_TRACE_RTL := rtl/common/aligner_pkg.sv rtl/common/ram_dual_port.sv rtl/history/history.sv \
  rtl/trace/trace_record.sv rtl/trace/trace_extract.sv rtl/trace/trace_trigger.sv rtl/trace/trace_event_fifos.sv \
  rtl/trace/trace_packer.sv rtl/trace/trace_history_drain.sv rtl/trace/trace_registers.sv \
  rtl/trace/trace_capture.sv
UNIT_TRACE_ALIGNER_RTL := rtl/common/aligner_pkg.sv rtl/common/ram_dual_port.sv rtl/common/ram_lut_async.sv \
  rtl/lane/lane_rx.sv rtl/deskew/deskew.sv rtl/map/lane_map.sv rtl/history/slot_events.sv rtl/history/history.sv \
  rtl/registers/aligner_regs.sv $(filter rtl/trace/%,$(UNIT_TRACE_RTL)) rtl/aligner/aligner.sv
UNIT_TRACE_FLAGS := --binary --timing --timescale 1ns/1ps -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-trace

$(UNIT_TRACE_BUILD)/obj/Vtrace_tb: $(UNIT_TRACE_RTL) tests/unit/trace/trace_tb.sv tests/unit/trace/unit.mk
	mkdir -p $(UNIT_TRACE_BUILD)
	verilator $(UNIT_TRACE_FLAGS) --top-module trace_tb -Mdir $(UNIT_TRACE_BUILD)/obj \
	  $(UNIT_TRACE_RTL) tests/unit/trace/trace_tb.sv > $(UNIT_TRACE_BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(UNIT_TRACE_BUILD)/build.log; exit 1; }

$(UNIT_TRACE_BUILD)/aligner/Valigner_tb: $(UNIT_TRACE_ALIGNER_RTL) tests/unit/trace/aligner_tb.sv tests/unit/trace/unit.mk
	mkdir -p $(UNIT_TRACE_BUILD)
	verilator $(UNIT_TRACE_FLAGS) --top-module aligner_tb -Mdir $(UNIT_TRACE_BUILD)/aligner \
	  $(UNIT_TRACE_ALIGNER_RTL) tests/unit/trace/aligner_tb.sv > $(UNIT_TRACE_BUILD)/build_aligner.log 2>&1 \
	  || { tail -n 40 $(UNIT_TRACE_BUILD)/build_aligner.log; exit 1; }

unit-trace: $(UNIT_TRACE_BUILD)/obj/Vtrace_tb $(UNIT_TRACE_BUILD)/aligner/Valigner_tb
	$(UNIT_TRACE_BUILD)/obj/Vtrace_tb | tee $(UNIT_TRACE_BUILD)/run.log
	$(UNIT_TRACE_BUILD)/aligner/Valigner_tb | tee $(UNIT_TRACE_BUILD)/run_aligner.log
	grep -q "^[0-9]* passed, 0 failed" $(UNIT_TRACE_BUILD)/run.log
	grep -q "^[0-9]* passed, 0 failed" $(UNIT_TRACE_BUILD)/run_aligner.log

# Four planted faults must each be caught: the register block reading the history port without the
# two-cycle hold-off, an event FIFO that takes records without checking its room, and two four-lane faults
# in copies of trace_capture. In the first the fourth record is asked for in phase 7, when the slot
# register is about to reload, and lands in phase 0. In the second a four-lane unit with a gap record
# pending is taken with 5 words of room instead of 6. The two are built and run side by side, and each
# must fail its own check.
UNIT_TRACE_PLANTED_PHASE7 := -e 's/3.d3:    live_select = record_lanes\[2\];/3'"'"'d3, 3'"'"'d4, 3'"'"'d5, 3'"'"'d6: live_select = record_lanes[2];/' \
  -e 's/3.d5:    unit\[267:201\] <= lane_record;/3'"'"'d0:    unit[267:201] <= lane_record;/'
UNIT_TRACE_PLANTED_ROOM := -e 's/+ 3.(gap_pending);/+ 3'"'"'(gap_pending \&\& !four_lanes);/'

.PHONY: unit-trace-planted

unit-trace-planted:
	mkdir -p $(UNIT_TRACE_BUILD)/planted
	sed 's/(regs_request_delay\[1\])/(register_request \&\& !trace_window)/' rtl/aligner/aligner.sv \
	  > $(UNIT_TRACE_BUILD)/planted/aligner.sv
	! cmp -s rtl/aligner/aligner.sv $(UNIT_TRACE_BUILD)/planted/aligner.sv
	verilator $(UNIT_TRACE_FLAGS) --top-module aligner_tb -Mdir $(UNIT_TRACE_BUILD)/planted/aligner \
	  $(filter-out rtl/aligner/aligner.sv,$(UNIT_TRACE_ALIGNER_RTL)) $(UNIT_TRACE_BUILD)/planted/aligner.sv \
	  tests/unit/trace/aligner_tb.sv > $(UNIT_TRACE_BUILD)/planted/build_aligner.log 2>&1
	! $(UNIT_TRACE_BUILD)/planted/aligner/Valigner_tb > $(UNIT_TRACE_BUILD)/planted/run_aligner.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(UNIT_TRACE_BUILD)/planted/run_aligner.log
	sed 's/room_one <= count\[8:3\] != 6.b111111;/room_one <= 1'"'"'b1;/' rtl/trace/trace_event_fifos.sv \
	  > $(UNIT_TRACE_BUILD)/planted/trace_event_fifos.sv
	! cmp -s rtl/trace/trace_event_fifos.sv $(UNIT_TRACE_BUILD)/planted/trace_event_fifos.sv
	verilator $(UNIT_TRACE_FLAGS) --top-module trace_tb -Mdir $(UNIT_TRACE_BUILD)/planted/trace \
	  $(filter-out rtl/trace/trace_event_fifos.sv,$(UNIT_TRACE_RTL)) $(UNIT_TRACE_BUILD)/planted/trace_event_fifos.sv \
	  tests/unit/trace/trace_tb.sv > $(UNIT_TRACE_BUILD)/planted/build_trace.log 2>&1
	! $(UNIT_TRACE_BUILD)/planted/trace/Vtrace_tb > $(UNIT_TRACE_BUILD)/planted/run_trace.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(UNIT_TRACE_BUILD)/planted/run_trace.log
	mkdir -p $(UNIT_TRACE_BUILD)/planted/phase7 $(UNIT_TRACE_BUILD)/planted/room
	sed $(UNIT_TRACE_PLANTED_PHASE7) rtl/trace/trace_capture.sv > $(UNIT_TRACE_BUILD)/planted/phase7/trace_capture.sv
	test "$$(diff rtl/trace/trace_capture.sv $(UNIT_TRACE_BUILD)/planted/phase7/trace_capture.sv | grep -c '^>')" = 2
	sed $(UNIT_TRACE_PLANTED_ROOM) rtl/trace/trace_capture.sv > $(UNIT_TRACE_BUILD)/planted/room/trace_capture.sv
	test "$$(diff rtl/trace/trace_capture.sv $(UNIT_TRACE_BUILD)/planted/room/trace_capture.sv | grep -c '^>')" = 1
	for fault in phase7 room; do \
	  directory=$(UNIT_TRACE_BUILD)/planted/$$fault; rm -f $$directory/run.log; \
	  { verilator $(UNIT_TRACE_FLAGS) --top-module trace_tb -Mdir $$directory/obj \
	      $(filter-out rtl/trace/trace_capture.sv,$(UNIT_TRACE_RTL)) $$directory/trace_capture.sv \
	      tests/unit/trace/trace_tb.sv > $$directory/build.log 2>&1 \
	    && $$directory/obj/Vtrace_tb > $$directory/run.log 2>&1; } & \
	done; wait
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(UNIT_TRACE_BUILD)/planted/phase7/run.log
	grep -m1 "^FAIL four lanes: [0-9]* units of 4 records" $(UNIT_TRACE_BUILD)/planted/phase7/run.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(UNIT_TRACE_BUILD)/planted/room/run.log
	grep -m1 "^FAIL room rule, lane mode with 4 lanes: [0-9]* of [0-9]* decisions against the rule" \
	  $(UNIT_TRACE_BUILD)/planted/room/run.log
	@echo "planted read-port, FIFO-room, phase-7 record and four-lane room faults caught"
