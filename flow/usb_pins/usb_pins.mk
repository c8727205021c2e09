# USB FIFO pins on the I/O registers: a small top on the pins of constraints/bilge.lpf, placed and routed on the
# committed seed and the three others

USB_PINS_BUILD := build/usb_pins
USB_PINS_JSON := $(USB_PINS_BUILD)/usb_pins_top.json
USB_PINS_SOURCES := rtl/io/io_output_register.sv rtl/io/io_input_register.sv rtl/io/io_bidirectional_register.sv \
	flow/usb_pins/usb_pins_top.sv
USB_PINS_SEEDS := $(SEED) $(OTHER_SEEDS)
USB_PINS_RUNS := $(foreach seed,$(USB_PINS_SEEDS),$(USB_PINS_BUILD)/seed$(seed))

# Every USB input sits behind 127 delay taps of 25 ps (assumed). The chip may change its outputs 0 ns after its
# clock edge and the global clock network, which nextpnr leaves out, may take up to 1.0 ns (assumed), so no input
# may need more than -1.0 ns of hold at its pin.
USB_PINS_DELAY := --expect-taps 'usb_(data\[[0-7]\]|rxf_n|txe_n)=127' --tap-delay 0.025 --hold-limit -1.0
USB_PINS_EXPECT := --expect 'usb_data\[[0-7]\]=output,tristate,input' --expect 'usb_(rxf|txe)_n=input' \
	--expect 'usb_(rd|wr|oe)_n=output' $(USB_PINS_DELAY)

.PHONY: usb-pins

$(USB_PINS_JSON): $(USB_PINS_SOURCES)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(ECP5_LIBRARY); read_slang --empty-blackboxes $(ECP5_CELLS) $(USB_PINS_SOURCES) \
		--top usb_pins_top; $(REGISTER_NAMES_COPY); synth_ecp5 -top usb_pins_top; $(REGISTER_NAMES_KEEP); write_json $@"

$(USB_PINS_BUILD)/seed%/nextpnr.status: $(USB_PINS_JSON) $(LPF) scripts/clock_pins.py
	@mkdir -p $(@D)
	nextpnr-ecp5 --version > $(@D)/nextpnr.version 2>&1
	CLOCK_PINS=$(@D)/clock_pins.json nextpnr-ecp5 $(DEVICE) --json $(USB_PINS_JSON) --lpf $(LPF) --placer static --seed $* \
		--report $(@D)/report.json --detailed-timing-report --write $(@D)/routed.json --textcfg $(@D)/usb_pins_top.config \
		--post-route scripts/clock_pins.py -l $(@D)/nextpnr.log -q; \
		echo $$? > $@

# the delay settings as written by nextpnr and as read back from the packed bitstream
$(USB_PINS_BUILD)/seed%/delay_bits.txt: $(USB_PINS_BUILD)/seed%/nextpnr.status scripts/delay_bits.py
	test "$$(cat $<)" = 0
	ecppack --compress $(@D)/usb_pins_top.config $(@D)/usb_pins_top.bit
	ecpunpack $(@D)/usb_pins_top.bit $(@D)/unpacked.config > $(@D)/ecpunpack.log 2>&1
	python3 scripts/delay_bits.py $(@D)/usb_pins_top.config $(@D)/unpacked.config --taps 127 --count 10 > $@ \
		|| { cat $@; exit 1; }

# timing and hold of every seed, the pad paths compared across seeds, and the pin rows of the crossing table
usb-pins: $(foreach run,$(USB_PINS_RUNS),$(run)/nextpnr.status $(run)/delay_bits.txt)
	python3 scripts/timing_summary.py --seeds --targets flow/usb_pins/clock_targets.tsv $(USB_PINS_RUNS) \
		| tee $(USB_PINS_BUILD)/seeds.txt; test $${PIPESTATUS[0]} = 0
	for run in $(USB_PINS_RUNS); do \
		python3 scripts/timing_summary.py $$run/report.json --log $$run/nextpnr.log --targets flow/usb_pins/clock_targets.tsv \
			--clock-pins $$run/clock_pins.json --version $$run/nextpnr.version > $$run/summary.txt || exit 1; \
	done
	python3 scripts/pin_paths.py $(USB_PINS_RUNS) $(USB_PINS_EXPECT) --json $(USB_PINS_BUILD)/pin_paths.json \
		| tee $(USB_PINS_BUILD)/pin_paths.txt; test $${PIPESTATUS[0]} = 0
	for run in $(USB_PINS_RUNS); do \
		python3 scripts/pin_paths.py $$run $(USB_PINS_EXPECT) --json $$run/pin_paths.json > /dev/null || exit 1; \
		python3 scripts/crossing_check.py $$run/report.json --log $$run/nextpnr.log --netlist $$run/routed.json \
			--table flow/usb_pins/crossings.tsv --pin-paths $$run/pin_paths.json > $$run/crossings.txt \
			|| { cat $$run/crossings.txt; exit 1; }; \
	done
	cat $(USB_PINS_BUILD)/seed$(SEED)/crossings.txt
	tail -n 1 $(foreach run,$(USB_PINS_RUNS),$(run)/delay_bits.txt)

# A tristate written as a conditional assignment reaches T through the inverter LUT that nextpnr inserts for every
# tristate buffer, so its flop cannot be packed. This passes only if nextpnr refuses it for that reason.
.PHONY: usb-pins-inferred-tristate

usb-pins-inferred-tristate: flow/usb_pins/tristate_inferred.sv $(LPF)
	@mkdir -p $(USB_PINS_BUILD)/inferred
	yosys -q -l $(USB_PINS_BUILD)/inferred/yosys.log -p "read_slang flow/usb_pins/tristate_inferred.sv \
		--top tristate_inferred; synth_ecp5 -top tristate_inferred -json $(USB_PINS_BUILD)/inferred/design.json"
	! nextpnr-ecp5 $(DEVICE) --json $(USB_PINS_BUILD)/inferred/design.json --lpf $(LPF) --pack-only \
		-l $(USB_PINS_BUILD)/inferred/nextpnr.log -q > /dev/null 2>&1
	grep "Failed to pack flipflop 'tristate.*' with 'syn_useioff' set into IOLOGIC" $(USB_PINS_BUILD)/inferred/nextpnr.log
