# Power-up training at the design's reset values over the whole tap range, then 200 metaframes of traffic, outside
# CI. It has a build of its own, because the short and long builds train at step 16.
TRAIN_LONG_BUILD := $(TB_BUILD)/train_long
TRAIN_LONG_BINARY := $(TRAIN_LONG_BUILD)/verilator/Vtb_top
TRAIN_LONG_TIMEOUT ?= 28800

# The sweep at the reset values takes about 205,000 columns (200 metaframes) and the link starts 3,672 columns
# later at most, so the case file's traffic is placed 256 metaframes after power-up.
TRAIN_LONG_DELAY := 256

.PHONY: train-long train-long-build train-long-figures-negative

train-long-build: $(TRAIN_LONG_BINARY)

$(TRAIN_LONG_BINARY): $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL_FILES) rtl/sources.f sim/sources.f $(MODEL_SOURCES) \
		$(wildcard model/include/bilge/*.h)
	@mkdir -p $(@D)
	verilator $(filter-out $(TB_TRAINING),$(TB_VERILATOR_FLAGS)) -Mdir $(@D) -o Vtb_top -j 2 \
		-f rtl/sources.f -f sim/sources.f $(TB_SOURCES) $(abspath $(MODEL_SOURCES)) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

train-long: $(TRAIN_LONG_BINARY)
	@rm -rf $(TRAIN_LONG_BUILD)/run
	@start=$$(date +%s); \
	CASE_DELAY=$(TRAIN_LONG_DELAY) LANE_DELAYS=1 bash $(TB_RUNNER) $(TRAIN_LONG_BINARY) tests/top/scenarios_train_long.txt \
		short 1 $(TRAIN_LONG_BUILD)/run $(TRAIN_LONG_TIMEOUT); \
	status=$$?; \
	echo "train_long: run time $$(( $$(date +%s) - start )) s" | tee -a $(TRAIN_LONG_BUILD)/run/train_long.log; \
	python3 tests/top/train_long_figures.py $(TRAIN_LONG_BUILD)/run/train_long.log | tee $(TRAIN_LONG_BUILD)/train_long.figures; \
	test $${PIPESTATUS[0]} = 0 && test $$status = 0

# The figure script passes the good case and rejects every bad case for the reason in its name. The cases come
# from tests/top/make_train_long_cases.py.
train-long-figures-negative:
	@mkdir -p $(TB_BUILD)
	python3 tests/top/train_long_figures.py tests/cases/train_long_good.log > $(TB_BUILD)/train_long_case.txt 2>&1 \
		|| { cat $(TB_BUILD)/train_long_case.txt; exit 1; }
	@ls tests/cases/train_long_bad_*.log > /dev/null
	@for log in tests/cases/train_long_bad_*.log; do \
		reason=$${log#tests/cases/train_long_bad_}; reason=$${reason%.log}; \
		python3 tests/top/train_long_figures.py $$log > $(TB_BUILD)/train_long_case.txt 2>&1; status=$$?; \
		if [ $$status = 1 ] && grep -q "^FIGURES FAILED \[$$reason\]" $(TB_BUILD)/train_long_case.txt; then \
			echo "rejected $$log: $$(grep -m1 "^FIGURES FAILED \[$$reason\]" $(TB_BUILD)/train_long_case.txt)"; \
		else echo "NOT REJECTED $$log (status $$status, expected [$$reason])"; exit 1; fi; \
	done
