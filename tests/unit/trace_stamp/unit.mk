# Event stamp offsets: the top-level testbench with a monitor bound into the aligner runs the two stamp
# cases of tests/cases, and every offset must lie inside the bound of the specification (History store).

UNIT_STAMP_BUILD := build/unit-trace_stamp
UNIT_STAMP_CASES := trace_stamp_offsets trace_stamp_late_link
UNIT_STAMP_LOWEST := 6
UNIT_STAMP_HIGHEST := 43

.PHONY: unit-trace_stamp

$(UNIT_STAMP_BUILD)/Vtb_top: tests/unit/trace/stamp_monitor.sv tests/sim/sdram_model.sv tests/top/usb_fifo_chip.sv \
  tests/top/tb_top.sv $(wildcard tests/top/*.svh) $(wildcard model/src/*.cpp model/include/bilge/*.h) $(RTL_FILES) rtl/sources.f sim/sources.f tests/unit/trace_stamp/unit.mk
	mkdir -p $(UNIT_STAMP_BUILD)
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(UNIT_STAMP_BUILD)/obj -o ../Vtb_top -j 4 \
	  -f rtl/sources.f -f sim/sources.f $(TB_SOURCES) tests/unit/trace/stamp_monitor.sv $(abspath $(MODEL_SOURCES)) \
	  > $(UNIT_STAMP_BUILD)/build.log 2>&1 || { tail -n 40 $(UNIT_STAMP_BUILD)/build.log; exit 1; }

# Each case must pass the testbench's own checks and pair at least 30 stamps, every one with its block.
unit-trace_stamp: $(UNIT_STAMP_BUILD)/Vtb_top
	for case in $(UNIT_STAMP_CASES); do \
	  $(UNIT_STAMP_BUILD)/Vtb_top +scn=tests/cases/$$case.scn +action=clock_loss +extra_columns=0 \
	    +case_delay=$(CASE_DELAY) +run_name=$$case +log_dir=$(UNIT_STAMP_BUILD) +lane_delays=$(LANE_DELAYS) > $(UNIT_STAMP_BUILD)/$$case.log 2>&1 \
	    || { tail -n 20 $(UNIT_STAMP_BUILD)/$$case.log; exit 1; }; \
	  grep -q "^TEST PASSED" $(UNIT_STAMP_BUILD)/$$case.log || { echo "$$case: testbench failed"; exit 1; }; \
	  grep "^STAMP OFFSETS" $(UNIT_STAMP_BUILD)/$$case.log | sed "s/^/$$case: /"; \
	  awk '/^STAMP OFFSETS/ { found = 1; pairs = $$3; unmatched = $$5; low = $$7; high = $$9 } \
	    END { exit !(found && pairs >= 30 && unmatched == 0 && low >= $(UNIT_STAMP_LOWEST) && \
	                 high <= $(UNIT_STAMP_HIGHEST)) }' $(UNIT_STAMP_BUILD)/$$case.log \
	    || { echo "$$case: offsets outside $(UNIT_STAMP_LOWEST) to $(UNIT_STAMP_HIGHEST) or stamps unpaired"; exit 1; }; \
	done
