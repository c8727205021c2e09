# DELAYF and IDDRX2F models alone, under Verilator and Icarus, and on planted faults

UNIT_LANE_BUILD := build/unit-lane_models
UNIT_LANE_MODELS := sim/ecp5/DELAYF.sv sim/ecp5/IDDRX2F.sv sim/ecp5/CLKDIVF.sv
UNIT_LANE_BENCH := tests/unit/lane_models/lane_models_tb.sv
UNIT_LANE_PLANTED := tests/unit/lane_models/planted.tsv
UNIT_LANE_FAULTS = $(shell awk -F '\t' '!/^#/ && NF == 5 { print $$1 }' $(UNIT_LANE_PLANTED))
UNIT_LANE_RUN := $(UNIT_LANE_BUILD)/obj/lane_models_tb +verilator+error+limit+1000

.PHONY: unit-lane_models

$(UNIT_LANE_BUILD)/obj/lane_models_tb: $(UNIT_LANE_MODELS) $(UNIT_LANE_BENCH) tests/unit/lane_models/unit.mk
	@mkdir -p $(UNIT_LANE_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD --top-module lane_models_tb \
		-Mdir $(@D) -o lane_models_tb $(UNIT_LANE_MODELS) $(UNIT_LANE_BENCH) > $(UNIT_LANE_BUILD)/build.log 2>&1 \
		|| { tail -n 20 $(UNIT_LANE_BUILD)/build.log; exit 1; }

$(UNIT_LANE_BUILD)/lane_models_tb.vvp: $(UNIT_LANE_MODELS) $(UNIT_LANE_BENCH) tests/unit/lane_models/unit.mk
	@mkdir -p $(UNIT_LANE_BUILD)
	iverilog -g2012 -Wall -Wno-timescale -s lane_models_tb -o $@ $(UNIT_LANE_MODELS) $(UNIT_LANE_BENCH)

# The models pass with 20, 25 and 30 ps taps in both simulators, draw the same random bits from the
# same seed and others from another, and every planted fault fails its own check. The digests are
# compared within Verilator only, because the two simulators may order a transition that falls exactly
# on an edge differently, and the random stream it draws from with it.
unit-lane_models: $(UNIT_LANE_BUILD)/obj/lane_models_tb $(UNIT_LANE_BUILD)/lane_models_tb.vvp
	verilator --lint-only -Wall --top-module DELAYF sim/ecp5/DELAYF.sv
	verilator --lint-only -Wall --top-module IDDRX2F sim/ecp5/IDDRX2F.sv
	$(UNIT_LANE_RUN) > $(UNIT_LANE_BUILD)/tap25.log
	$(UNIT_LANE_RUN) +delay_tap_ps=20 +expect_tap_ps=20 > $(UNIT_LANE_BUILD)/tap20.log
	$(UNIT_LANE_RUN) +delay_tap_ps=30 +expect_tap_ps=30 > $(UNIT_LANE_BUILD)/tap30.log
	vvp -n $(UNIT_LANE_BUILD)/lane_models_tb.vvp > $(UNIT_LANE_BUILD)/icarus.log
	$(UNIT_LANE_RUN) +iddr_seed=2 > $(UNIT_LANE_BUILD)/seed2.log
	@for log in tap25 tap20 tap30 icarus seed2; do \
		grep "passed, .* failed" $(UNIT_LANE_BUILD)/$$log.log | sed "s/^/$$log: /"; \
		grep -q "^LANE MODELS PASSED" $(UNIT_LANE_BUILD)/$$log.log || { grep "FAIL" $(UNIT_LANE_BUILD)/$$log.log; exit 1; }; \
	done
	@digest=$$(grep -h "^RANDOM DIGEST" $(UNIT_LANE_BUILD)/tap25.log); \
	for log in tap20 tap30; do \
		grep -qx "$$digest" $(UNIT_LANE_BUILD)/$$log.log || { echo "$$log: random bits differ from tap25 ($$digest)"; exit 1; }; \
	done; \
	! grep -qx "$$digest" $(UNIT_LANE_BUILD)/seed2.log || { echo "seed 2 draws the random bits of seed 1"; exit 1; }; \
	echo "$$digest in every run of seed 1, $$(grep -h '^RANDOM DIGEST' $(UNIT_LANE_BUILD)/seed2.log) with seed 2"
	@test -n "$(UNIT_LANE_FAULTS)"
	@for fault in $(UNIT_LANE_FAULTS); do \
		dir=$(UNIT_LANE_BUILD)/planted/$$fault; \
		set -- $$(python3 tests/unit/lane_models/plant.py $(UNIT_LANE_PLANTED) $$fault $$dir) || exit 1; \
		check=$$1; model=$$2; copy=$$3; \
		iverilog -g2012 -Wno-timescale -s lane_models_tb -o $$dir/tb.vvp \
			$$(echo $(UNIT_LANE_MODELS) | sed "s:$$model:$$copy:") $(UNIT_LANE_BENCH) || exit 1; \
		vvp -n $$dir/tb.vvp > $$dir/run.log 2>&1; \
		if grep -q "^CHECK $$check FAIL" $$dir/run.log && ! grep -q "^LANE MODELS PASSED" $$dir/run.log; then \
			echo "planted $$fault caught: $$(grep -m1 "^CHECK $$check FAIL" $$dir/run.log)"; \
		else echo "planted $$fault NOT caught by check $$check"; exit 1; fi; \
	done
