# Bad inputs of the taps-kept and register-edge checks. Each run must fail for the planted reason.
TAPS_KEPT_NEGATIVE := $(TB_BUILD)/taps_kept_negative
REGISTER_EDGE_NEGATIVE := $(TB_BUILD)/register_edge_negative
TRAINING_NEGATIVE_RUN = $(TB_BINARY) +extra_columns=0 +case_delay=$(CASE_DELAY) +lane_delays=1

.PHONY: sim-taps-kept-negative sim-register-edge-negative

# A DELAYF that loses its tap when a capture reset takes its side down, and an expected tap moved by one
sim-taps-kept-negative: $(TB_BINARY)
	@mkdir -p $(TAPS_KEPT_NEGATIVE)
	! $(TRAINING_NEGATIVE_RUN) +scn=tests/cases/train_keep_capture_reset.scn +action=reset_left \
		+run_name=train_keep_capture_reset +log_dir=$(TAPS_KEPT_NEGATIVE) +taps_kept_fault=delayf_load \
		> $(TAPS_KEPT_NEGATIVE)/delayf_load.log 2>&1
	grep -m1 "VIOLATION taps kept: lane 0 DELAYF moved from tap [0-9]* to 0 at slot" $(TAPS_KEPT_NEGATIVE)/delayf_load.log
	! $(TRAINING_NEGATIVE_RUN) +scn=tests/cases/train_keep_core_reset.scn +action=reset_core \
		+run_name=train_keep_core_reset +log_dir=$(TAPS_KEPT_NEGATIVE) +taps_kept_fault=expected_tap \
		> $(TAPS_KEPT_NEGATIVE)/expected_tap.log 2>&1
	grep -m1 "VIOLATION taps kept: lane 3 LANE_TRAINING reads [0-9a-f]*, before the action" \
		$(TAPS_KEPT_NEGATIVE)/expected_tap.log

# A read aimed one core cycle late, and an answer judged against a changed value
sim-register-edge-negative: $(TB_BINARY)
	@mkdir -p $(REGISTER_EDGE_NEGATIVE)
	! $(TRAINING_NEGATIVE_RUN) +scn=tests/cases/clean_link.scn +action=none +run_name=train_register_edge \
		+log_dir=$(REGISTER_EDGE_NEGATIVE) +train_edge_left=0802 +usb_stall=0 +train_edge_aim_offset=1 \
		> $(REGISTER_EDGE_NEGATIVE)/late.log 2>&1
	grep -m1 "VIOLATION register edge: the read of 0802 reached the core at edge [0-9]*, the left side showed TRAINED" \
		$(REGISTER_EDGE_NEGATIVE)/late.log
	! $(TRAINING_NEGATIVE_RUN) +scn=tests/cases/clean_link.scn +action=none +run_name=train_register_edge \
		+log_dir=$(REGISTER_EDGE_NEGATIVE) +train_edge_left=0802 +usb_stall=0 +train_edge_expect_fault \
		> $(REGISTER_EDGE_NEGATIVE)/answer.log 2>&1
	grep -m1 "VIOLATION register edge: TRAIN_STATUS of the left side read [0-9a-f]* in its first TRAINED cycle" \
		$(REGISTER_EDGE_NEGATIVE)/answer.log
