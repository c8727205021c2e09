#!/usr/bin/env bash
# timing_summary must pass the good report and reject every timing_bad_* case and the planted hold violation.
set -u
cd "$(dirname "$0")/.."

summary="python3 scripts/timing_summary.py --targets constraints/clock_targets.tsv"
good_log=tests/cases/timing_good.log
good_pins="--clock-pins tests/cases/timing_good.clock_pins.json"
good_version="--version tests/cases/timing_good.version"
failed=0

if ! $summary tests/cases/timing_good.json --log $good_log $good_pins $good_version >/dev/null; then
    echo "timing-check-negative: FAIL, the good report is rejected"
    exit 1
fi

check_rejected() {
    local name=$1 expect=$2
    shift 2
    output=$($summary "$@" 2>&1)
    if [ $? -eq 1 ] && grep -qF -- "$expect" <<<"$output"; then
        echo "rejected $name"
    else
        echo "FAIL $name: expected a rejection containing '$expect'"
        echo "$output" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

good="--log $good_log $good_pins $good_version"
check_rejected missing_clock "core: clock missing from the report" tests/cases/timing_bad_missing_clock.json $good
check_rejected below_target "reaches 118.00 MHz" tests/cases/timing_bad_below_target.json $good
check_rejected wrong_constraint "constrained to 50.000 MHz" tests/cases/timing_bad_wrong_constraint.json $good
check_rejected extra_clock "has no target" tests/cases/timing_bad_extra_clock.json $good
check_rejected no_detail "no 'detailed_net_timings' section" tests/cases/timing_bad_no_detail.json $good
check_rejected no_clock_path "core: no path within u_clock_reset.core_clock" tests/cases/timing_bad_no_clock_path.json $good
check_rejected edge_missing "edge_right: no constrained clock net" tests/cases/timing_good.json \
    --log tests/cases/timing_bad_edge.log $good_pins $good_version
check_rejected no_log "edge_left: no constrained clock net" tests/cases/timing_good.json $good_pins $good_version

# hold
check_rejected hold_slack "hold slack -0.132 ns on u_clock_reset.core_clock" tests/cases/timing_bad_hold.json $good
check_rejected hold_logged "nextpnr logs 1 hold violations after routing" tests/cases/timing_good.json \
    --log tests/cases/timing_bad_hold_logged.log $good_pins $good_version
check_rejected hold_count "2 hold violations counted but 1 listed" tests/cases/timing_good.json \
    --log tests/cases/timing_bad_hold_count.log $good_pins $good_version
check_rejected hold_unparsed "cannot read 'Info: Hold/min time check skipped'" tests/cases/timing_good.json \
    --log tests/cases/timing_bad_hold_unparsed.log $good_pins $good_version
check_rejected no_routing "the log has no 'Routing complete.' line" tests/cases/timing_good.json \
    --log tests/cases/timing_bad_no_routing.log $good_pins $good_version
check_rejected no_final_report "no timing report after 'Routing complete.'" tests/cases/timing_good.json \
    --log tests/cases/timing_bad_no_final_report.log $good_pins $good_version
check_rejected version "nextpnr version" tests/cases/timing_good.json \
    --log $good_log $good_pins --version tests/cases/timing_bad_version.version
check_rejected no_version "no nextpnr version given" tests/cases/timing_good.json --log $good_log $good_pins
check_rejected no_clock_pins "no clock-pin delays given" tests/cases/timing_good.json --log $good_log $good_version
check_rejected clock_pins "no routed delay from \$glbnet\$u_clock_reset.sdram_clock to the clock pin of b" \
    tests/cases/timing_good.json --log $good_log --clock-pins tests/cases/timing_bad_clock_pins.json $good_version

# planted hold violation, placed and routed by make timing-check-negative
case=build/hold_case
echo "planted hold case: nextpnr exit status $(cat $case/nextpnr.status 2>/dev/null || echo missing)"
check_rejected planted_hold "nextpnr logs 1 hold violations after routing" $case/report.json \
    --targets tests/cases/hold_bad_late_clock.tsv --log $case/nextpnr.log \
    --clock-pins $case/clock_pins.json --version $case/nextpnr.version

# pad paths of I/O-cell registers
paths="python3 scripts/pin_paths.py"
if ! $paths tests/cases/pin_paths_good --expect 'usb_rd_n=output' >/dev/null; then
    echo "FAIL pin_paths_good is rejected"
    failed=$((failed + 1))
fi

check_paths_rejected() {
    local name=$1 expect=$2
    shift 2
    output=$($paths "$@" 2>&1)
    if [ $? -eq 1 ] && grep -qF -- "$expect" <<<"$output"; then
        echo "rejected $name"
    else
        echo "FAIL $name: expected a rejection containing '$expect'"
        echo "$output" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

check_paths_rejected pad_in_fabric "usb_wr_n: I/O-cell registers none, expected output" \
    tests/cases/pin_paths_good --expect 'usb_(rd|wr)_n=output'
check_paths_rejected missing_register "usb_rd_n: I/O-cell registers output, expected output, tristate" \
    tests/cases/pin_paths_good --expect 'usb_rd_n=output,tristate'
check_paths_rejected no_pad "no pad matches 'usb_oe_n'" tests/cases/pin_paths_good --expect 'usb_oe_n=output'
check_paths_rejected site_differs "site X80/Y0/SIOLOGICA differs" \
    tests/cases/pin_paths_good tests/cases/pin_paths_bad_site --expect 'usb_rd_n=output'
check_paths_rejected no_run "No such file" tests/cases/pin_paths_missing --expect 'usb_rd_n=output'

# input delay of the I/O cells
delay="--tap-delay 0.025 --hold-limit -1.0"
if ! $paths tests/cases/pin_paths_delay --expect 'usb_rxf_n=input' --expect-taps 'usb_rxf_n=127' $delay >/dev/null; then
    echo "FAIL pin_paths_delay is rejected"
    failed=$((failed + 1))
fi
check_paths_rejected no_delay "usb_rxf_n: input delay 0 taps, expected 127" \
    tests/cases/pin_paths_bad_no_delay --expect-taps 'usb_rxf_n=127'
check_paths_rejected hold_at_pin "usb_rxf_n: hold at the pin 1.086 ns is above the -1.000 ns limit" \
    tests/cases/pin_paths_bad_no_delay $delay
check_paths_rejected delay_route "no route from INDD to DI feeds the input register" \
    tests/cases/pin_paths_bad_delay_route $delay
check_paths_rejected no_tap_delay "127 delay taps and no --tap-delay given" tests/cases/pin_paths_delay

bits="python3 scripts/delay_bits.py --taps 127 --count 2"
if ! $bits tests/cases/delay_bits_good.config >/dev/null; then
    echo "FAIL delay_bits_good is rejected"
    failed=$((failed + 1))
fi

check_bits_rejected() {
    local name=$1 expect=$2
    shift 2
    output=$($bits "$@" 2>&1)
    if [ $? -eq 1 ] && grep -qF -- "$expect" <<<"$output"; then
        echo "rejected $name"
    else
        echo "FAIL $name: expected a rejection containing '$expect'"
        echo "$output" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
}

check_bits_rejected bits_value "IOLOGICA holds 126 taps, expected 127" tests/cases/delay_bits_bad_value.config
check_bits_rejected bits_arc "IOLOGICA has a delay but no arc from INDD to JDI" tests/cases/delay_bits_bad_arc.config
check_bits_rejected bits_zero "IOLOGICB feeds its input register from INDD without a delay setting" \
    tests/cases/delay_bits_bad_zero.config
check_bits_rejected bits_unparsed "cannot read 'word: IOLOGICB.DELAY.DEL_VALUE 11111x1'" \
    tests/cases/delay_bits_bad_unparsed.config
check_bits_rejected bits_moved "delay settings differ" tests/cases/delay_bits_good.config tests/cases/delay_bits_bad_moved.config
check_bits_rejected bits_count "2 delayed I/O cells, expected 3" tests/cases/delay_bits_good.config --count 3
check_bits_rejected bits_no_file "No such file" tests/cases/delay_bits_missing.config

echo "timing-check-negative: $failed not rejected"
[ $failed -eq 0 ]
