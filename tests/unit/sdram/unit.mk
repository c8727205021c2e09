# SDRAM controller with the trace FIFOs and the SDRAM model. unit-sdram and unit-sdram_reset run the short
# cases in CI, sdram-fill writes the whole part once in stop mode, with words beyond both regions that must be dropped,
# twice more in stop mode with the live stream at the three-lane and the four-lane capture rate, and once in wrap mode.

SDRAM_BENCH_BUILD := build/unit-sdram
SDRAM_BENCH_SOURCES := tests/sim/sdram_model.sv tests/unit/sdram/sdram_tb.sv
SDRAM_BENCH_RTL = $(shell sed -e 's://.*::' rtl/sources.f sim/sources.f 2>/dev/null)
SDRAM_BENCH_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module sdram_tb '+define+SDRAM_DQ_DRIVE=(|~dut.u_dq_pins.tristate)'
SDRAM_BENCH_RUN := +verilator+error+limit+1000
SDRAM_FILL_FLAGS := +define+FILL -O3 --x-assign fast -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1"

.PHONY: unit-sdram unit-sdram_reset unit-sdram_cases sdram-fill

$(SDRAM_BENCH_BUILD)/%/Vsdram_tb: $(SDRAM_BENCH_SOURCES) $(SDRAM_BENCH_RTL) rtl/sources.f
	@grep -q "sdram_controller.sv" rtl/sources.f && grep -q "async_fifo.sv" rtl/sources.f \
	  || { echo "unit-sdram: sdram_controller or async_fifo is not in rtl/sources.f"; exit 1; }
	mkdir -p $(@D)
	verilator $(SDRAM_BENCH_FLAGS) $(if $(filter fill,$*),$(SDRAM_FILL_FLAGS)) -Mdir $(@D) -f rtl/sources.f -f sim/sources.f \
	  $(SDRAM_BENCH_SOURCES) > $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

unit-sdram: $(SDRAM_BENCH_BUILD)/short/Vsdram_tb
	$< $(SDRAM_BENCH_RUN) > $(SDRAM_BENCH_BUILD)/run.log 2>&1; status=$$?; \
	  grep -v "Verilog \$$stop, ignored" $(SDRAM_BENCH_BUILD)/run.log | tail -n 60; test $$status = 0
	grep -q "^[0-9]* passed, 0 failed" $(SDRAM_BENCH_BUILD)/run.log

# The domain reset case runs as unit-sdram_reset (tests/unit/sdram_reset)
unit-sdram_reset: $(SDRAM_BENCH_BUILD)/short/Vsdram_tb
	$< $(SDRAM_BENCH_RUN) +reset > $(SDRAM_BENCH_BUILD)/reset.log 2>&1; status=$$?; \
	  grep -v "Verilog \$$stop, ignored" $(SDRAM_BENCH_BUILD)/reset.log | tail -n 60; test $$status = 0
	grep -q "^[0-9]* passed, 0 failed" $(SDRAM_BENCH_BUILD)/reset.log

# Bridge reset in a block read, reads under WRITE_HOLD, a stalled readout, unaligned reads and partial
# bursts, and refresh against the longest jobs, as unit-sdram_cases (tests/unit/sdram_cases)
unit-sdram_cases: $(SDRAM_BENCH_BUILD)/short/Vsdram_tb
	$< $(SDRAM_BENCH_RUN) +review > $(SDRAM_BENCH_BUILD)/cases.log 2>&1; status=$$?; \
	  grep -v "Verilog \$$stop, ignored" $(SDRAM_BENCH_BUILD)/cases.log | tail -n 60; test $$status = 0
	grep -q "^[0-9]* passed, 0 failed" $(SDRAM_BENCH_BUILD)/cases.log

sdram-fill: $(SDRAM_BENCH_BUILD)/fill/Vsdram_tb
	@date +%s > $(SDRAM_BENCH_BUILD)/fill/start
	$< $(SDRAM_BENCH_RUN) +fill=stop > $(SDRAM_BENCH_BUILD)/fill/stop.log 2>&1 & \
	$< $(SDRAM_BENCH_RUN) +fill=stop_capture > $(SDRAM_BENCH_BUILD)/fill/stop_capture.log 2>&1 & \
	$< $(SDRAM_BENCH_RUN) +fill=stop_capture_four > $(SDRAM_BENCH_BUILD)/fill/stop_capture_four.log 2>&1 & \
	$< $(SDRAM_BENCH_RUN) +fill=wrap > $(SDRAM_BENCH_BUILD)/fill/wrap.log 2>&1 & wait
	grep -h "^fill\|FAIL\|passed\|sdram model" $(SDRAM_BENCH_BUILD)/fill/stop.log \
	  $(SDRAM_BENCH_BUILD)/fill/stop_capture.log $(SDRAM_BENCH_BUILD)/fill/stop_capture_four.log \
	  $(SDRAM_BENCH_BUILD)/fill/wrap.log
	@echo "sdram-fill: run time $$(( $$(date +%s) - $$(cat $(SDRAM_BENCH_BUILD)/fill/start) )) s"
	grep -q "^[0-9]* passed, 0 failed" $(SDRAM_BENCH_BUILD)/fill/stop.log
	grep -q "^[0-9]* passed, 0 failed" $(SDRAM_BENCH_BUILD)/fill/stop_capture.log
	grep -q "^[0-9]* passed, 0 failed" $(SDRAM_BENCH_BUILD)/fill/stop_capture_four.log
	grep -q "^[0-9]* passed, 0 failed" $(SDRAM_BENCH_BUILD)/fill/wrap.log

# The directed cases must fail on a controller that never abandons a readout after a bridge reset, one whose
# held writes still count as due, one that issues a readout burst without room for it, one that starts a
# burst at the first word wanted instead of the group, and one that requests a refresh every 775 cycles.
# It builds the bench once per fault and runs outside CI.
SDRAM_CASES_PLANTED := 'no_abort:s/readout_abort <= readout_write_free == .0;/readout_abort <= 1'"'"'b0;/' \
  'hold_due:s/if (!write_hold \&\& (live_first_at_head/if ((live_first_at_head/' \
  'no_room:s/readout_write_free > readout_in_flight + 10.d8;/readout_write_free > readout_in_flight;/' \
  'unaligned_burst:s/command_address = {4.b0000, job_group, 3.b000};/command_address = {4'"'"'b0000, job_group, job_offset};/' \
  'late_refresh:s/REFRESH_INTERVAL = 660;/REFRESH_INTERVAL = 775;/'

.PHONY: unit-sdram_cases-planted

unit-sdram_cases-planted:
	@for planted in $(SDRAM_CASES_PLANTED); do \
	  name=$${planted%%:*}; edit=$${planted#*:}; directory=$(SDRAM_BENCH_BUILD)/planted/$$name; \
	  mkdir -p $$directory; sed "$$edit" rtl/sdram/sdram_controller.sv > $$directory/sdram_controller.sv; \
	  if cmp -s rtl/sdram/sdram_controller.sv $$directory/sdram_controller.sv; then \
	    echo "planted $$name: the edit did not apply"; exit 1; fi; \
	  sed "s#rtl/sdram/sdram_controller.sv#$$directory/sdram_controller.sv#" rtl/sources.f > $$directory/sources.f; \
	  verilator $(SDRAM_BENCH_FLAGS) -Mdir $$directory/obj -f $$directory/sources.f -f sim/sources.f \
	    $(SDRAM_BENCH_SOURCES) > $$directory/build.log 2>&1 || { echo "planted $$name: build failed"; exit 1; }; \
	  timeout 600 $$directory/obj/Vsdram_tb $(SDRAM_BENCH_RUN) +review > $$directory/run.log 2>&1; \
	  if grep -q "^[0-9]* passed, [1-9][0-9]* failed" $$directory/run.log; then \
	    echo "planted $$name: caught, $$(grep -m1 'FAIL' $$directory/run.log)"; \
	  else echo "planted $$name: NOT CAUGHT"; exit 1; fi; \
	done
