# Eye training unit under Verilator, against the testbench's own lane and DELAYF models

UNIT_TRAINING_BUILD := build/unit-training
UNIT_TRAINING_RTL := rtl/common/ram_lut_async.sv rtl/capture/eye_training.sv
UNIT_TRAINING_TB := tests/unit/training/training_tb.sv
UNIT_TRAINING_FLAGS := --binary --timing --timescale 1ns/1ps -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module training_tb
UNIT_TRAINING_CASES := 9

.PHONY: unit-training

$(UNIT_TRAINING_BUILD)/obj/Vtraining_tb: $(UNIT_TRAINING_RTL) $(UNIT_TRAINING_TB) tests/unit/training/unit.mk
	mkdir -p $(UNIT_TRAINING_BUILD)
	verilator $(UNIT_TRAINING_FLAGS) -Mdir $(UNIT_TRAINING_BUILD)/obj $(UNIT_TRAINING_RTL) $(UNIT_TRAINING_TB) \
	  > $(UNIT_TRAINING_BUILD)/build.log 2>&1 || { tail -n 40 $(UNIT_TRAINING_BUILD)/build.log; exit 1; }

unit-training: $(UNIT_TRAINING_BUILD)/obj/Vtraining_tb
	$< | tee $(UNIT_TRAINING_BUILD)/run.log
	grep -q "^$(UNIT_TRAINING_CASES) passed, 0 failed$$" $(UNIT_TRAINING_BUILD)/run.log
