# Eye training unit under Verilator, against the testbench's own lane and DELAYF models

UNIT_TRAINING_BUILD := build/unit-training
UNIT_TRAINING_RTL := rtl/common/ram_lut_async.sv rtl/capture/eye_training.sv
UNIT_TRAINING_TB := tests/unit/training/training_tb.sv
UNIT_TRAINING_FLAGS := --binary --timing --timescale 1ns/1ps -O2 -CFLAGS -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module training_tb
UNIT_TRAINING_CASES := 12

.PHONY: unit-training

$(UNIT_TRAINING_BUILD)/obj/Vtraining_tb: $(UNIT_TRAINING_RTL) $(UNIT_TRAINING_TB) tests/unit/training/unit.mk
	mkdir -p $(UNIT_TRAINING_BUILD)
	verilator $(UNIT_TRAINING_FLAGS) -Mdir $(UNIT_TRAINING_BUILD)/obj $(UNIT_TRAINING_RTL) $(UNIT_TRAINING_TB) \
	  > $(UNIT_TRAINING_BUILD)/build.log 2>&1 || { tail -n 40 $(UNIT_TRAINING_BUILD)/build.log; exit 1; }

unit-training: $(UNIT_TRAINING_BUILD)/obj/Vtraining_tb
	$< | tee $(UNIT_TRAINING_BUILD)/run.log
	grep -q "^$(UNIT_TRAINING_CASES) passed, 0 failed$$" $(UNIT_TRAINING_BUILD)/run.log

# The bench must fail on a unit that takes the start of the widest run in place of its middle, on one that
# gives a failing tap no second window, on one that starts the second window at once with no guard, on one
# that starts counting at the first locked block with no run before it, on one that sweeps again when
# its clock returns although it has trained taps, and on one that waits for the run up to the lock limit and
# 64 block times more. Two more faults show that the DELAYF checks fail: a MOVE pulse one cycle long, and a
# sweep that steps past tap 127. Each fault is a one-line sed script applied to a copy of the unit, and each
# copy must fail the case named with it. Three are built and run at a time.
UNIT_TRAINING_PLANTED := middle_edge:sweep_step1 no_retry:sync_errors no_guard:sync_errors \
  old_count:move_slip_error clock_return:own_clock_stop_partial long_wait:attempt_limit short_move:sweep_step1 \
  past_127:sweep_step1
UNIT_TRAINING_PLANTED_LOGS := $(foreach planted,$(UNIT_TRAINING_PLANTED),\
  $(UNIT_TRAINING_BUILD)/planted/$(firstword $(subst :, ,$(planted)))/run.log)

.PHONY: unit-training-planted

$(UNIT_TRAINING_BUILD)/planted/%/run.log: $(UNIT_TRAINING_RTL) $(UNIT_TRAINING_TB) tests/unit/training/planted_%.sed
	mkdir -p $(@D)
	sed -f tests/unit/training/planted_$*.sed rtl/capture/eye_training.sv > $(@D)/eye_training.sv
	test "$$(diff rtl/capture/eye_training.sv $(@D)/eye_training.sv | grep -c '^>')" = 1 \
	  || { echo "planted $*: the edit did not apply to exactly one line"; exit 1; }
	verilator $(subst -j 2,-j 1,$(UNIT_TRAINING_FLAGS)) -Mdir $(@D)/obj \
	  $(filter-out rtl/capture/eye_training.sv,$(UNIT_TRAINING_RTL)) $(@D)/eye_training.sv $(UNIT_TRAINING_TB) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }
	$(@D)/obj/Vtraining_tb > $(@D)/run.partial 2>&1; mv $(@D)/run.partial $@

unit-training-planted:
	$(MAKE) --no-print-directory -j 3 $(UNIT_TRAINING_PLANTED_LOGS)
	@for planted in $(UNIT_TRAINING_PLANTED); do \
	  name=$${planted%%:*}; case=$${planted#*:}; log=$(UNIT_TRAINING_BUILD)/planted/$$name/run.log; \
	  if grep -q "^[0-9]* passed, [1-9][0-9]* failed$$" $$log && grep -q "^FAIL $$case:" $$log; then \
	    echo "planted $$name: caught, $$(grep -m 1 "^FAIL $$case:" $$log)"; \
	  else echo "planted $$name: NOT CAUGHT in $$case"; tail -n 5 $$log; exit 1; fi; \
	done
