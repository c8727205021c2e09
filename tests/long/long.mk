# Full-length trace runs and the USB readout rate on the top-level testbench, outside CI. The binary is the
# testbench of tests/top with the SDRAM write monitor bound into bilge_top.

LONG_BUILD := build/long
LONG_BINARY := $(LONG_BUILD)/verilator/Vtb_top
LONG_SCENARIOS := tests/long/scenarios.txt
LONG_TIMEOUT ?= 3600

.PHONY: trace-long-lane trace-long-lane4 trace-long-lane4-readout trace-long-lane4-wrap trace-long-event usb-readout-rate \
	long-build

long-build: $(LONG_BINARY)

$(LONG_BINARY): $(TB_SOURCES) $(TB_INCLUDES) tests/long/sdram_write_monitor.sv $(TB_RTL_FILES) rtl/sources.f sim/sources.f \
		$(MODEL_SOURCES) $(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(TB_VERILATOR_FLAGS) +define+TB_SDRAM_DENSE -Mdir $(@D) -o Vtb_top -j 4 \
		-f rtl/sources.f -f sim/sources.f $(TB_SOURCES) tests/long/sdram_write_monitor.sv $(abspath $(MODEL_SOURCES)) \
		> $(@D)/build.log 2>&1 || { tail -n 40 $(@D)/build.log; exit 1; }

# long-run NAME KIND
define long-run
	@mkdir -p $(LONG_BUILD)/run
	@start=$$(date +%s); \
	ONLY=$(1) bash tests/top/run_scenarios.sh $(LONG_BINARY) $(LONG_SCENARIOS) long 1 $(LONG_BUILD)/run/$(1) $(LONG_TIMEOUT); \
	status=$$?; \
	echo "$(1): run time $$(( $$(date +%s) - start )) s" | tee -a $(LONG_BUILD)/run/$(1)/$(1).log; \
	python3 tests/long/long_figures.py $(2) $(LONG_BUILD)/run/$(1)/$(1).log | tee $(LONG_BUILD)/run/$(1).figures; \
	test $${PIPESTATUS[0]} = 0 && test $$status = 0
endef

trace-long-lane: $(LONG_BINARY)
	$(call long-run,trace_long_lane,lane)

trace-long-lane4: $(LONG_BINARY)
	$(call long-run,trace_long_lane4,lane4)

trace-long-lane4-readout: $(LONG_BINARY)
	$(call long-run,trace_long_lane4_readout,lane4-readout)

# About 2 M slots, which take half an hour or more
trace-long-lane4-wrap: LONG_TIMEOUT = 7200
trace-long-lane4-wrap: $(LONG_BINARY)
	$(call long-run,trace_long_lane4_wrap,lane4-wrap)

trace-long-event: $(LONG_BINARY)
	$(call long-run,trace_long_event,event)

usb-readout-rate: $(LONG_BINARY)
	$(call long-run,usb_readout_rate,usb)
	$(call long-run,usb_readout_rate_stalls,usb)
